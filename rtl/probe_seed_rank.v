// Probe seed ranking: the best seed positions, highest score first
module probe_seed_rank #(
    parameter RANKS = 10
) (
    input  wire               clk,
    input  wire               clear,
    input  wire               score_valid,
    input  wire [3:0]         score_position,
    input  wire [5:0]         score,
    output wire [4*RANKS-1:0] ranked_positions
);

    reg [5:0] rank_score [0:RANKS-1];
    reg [3:0] rank_position [0:RANKS-1];

    // Seeds arrive in table order, so an equal score already held stays
    // ahead of the new one. Cleared entries hold score 0, below any real score.
    wire [RANKS-1:0] stays;
    wire [RANKS-1:0] takes_new;

    genvar r;
    generate
        for (r = 0; r < RANKS; r = r + 1) begin : g_rank
            assign stays[r] = rank_score[r] >= score;
            assign ranked_positions[4 * r +: 4] = rank_position[r];
        end

        assign takes_new[0] = !stays[0];

        for (r = 1; r < RANKS; r = r + 1) begin : g_take
            assign takes_new[r] = !stays[r] && stays[r - 1];
        end
    endgenerate

    // Entries behind the new score move down one place
    always @(posedge clk) begin
        if (clear)
            rank_score[0] <= 6'd0;
        else if (score_valid && takes_new[0])
            rank_score[0] <= score;
    end

    always @(posedge clk) begin
        if (score_valid && takes_new[0])
            rank_position[0] <= score_position;
    end

    generate
        for (r = 1; r < RANKS; r = r + 1) begin : g_move
            always @(posedge clk) begin
                if (clear)
                    rank_score[r] <= 6'd0;
                else if (score_valid && takes_new[r])
                    rank_score[r] <= score;
                else if (score_valid && !stays[r])
                    rank_score[r] <= rank_score[r - 1];
            end

            always @(posedge clk) begin
                if (score_valid && takes_new[r])
                    rank_position[r] <= score_position;
                else if (score_valid && !stays[r])
                    rank_position[r] <= rank_position[r - 1];
            end
        end
    endgenerate

endmodule
