// Spine stage of one lane pair
// The stage registers everything that passes its lane pair: the texel stream,
// descriptor loads and round records going east, the best error, read-out
// address, tile hand-over and block credit going west, and the lane outputs
// as they leave the lanes. Results are reduced on the way east to the least
// error, the upstream lanes winning ties because they run the lower shortlist
// indices. Read-out data joins the eastbound path three cycles after its
// address left the stage.
module spine_stage #(
    parameter STAGE = 0
) (
    input  wire        clk,
    input  wire        reset_root,

    // Texel stream and loads, from the west
    input  wire        tex_valid_in,
    input  wire        tex_first_in,
    input  wire [1:0]  tex_pass_in,
    input  wire [5:0]  tex_index_in,
    input  wire [31:0] tex_texel_in,
    input  wire [2:0]  tex_footprint_in,
    input  wire [3:0]  tex_tag_in,
    input  wire        cand_load_in,
    input  wire        cand_live_in,
    input  wire [4:0]  cand_index_in,
    input  wire [31:0] cand_word_in,
    input  wire [3:0]  cand_lane_in,
    output reg         tex_valid_out,
    output reg         tex_first_out,
    output reg  [1:0]  tex_pass_out,
    output reg  [5:0]  tex_index_out,
    output reg  [31:0] tex_texel_out,
    output reg  [2:0]  tex_footprint_out,
    output reg  [3:0]  tex_tag_out,
    output reg         cand_load_out,
    output reg         cand_live_out,
    output reg  [4:0]  cand_index_out,
    output reg  [31:0] cand_word_out,
    output reg  [3:0]  cand_lane_out,

    // Round records for the select unit, from the west
    input  wire        round_start_in,
    input  wire [3:0]  round_tag_in,
    input  wire        round_first_in,
    input  wire        round_last_in,
    input  wire [15:0] round_x_in,
    input  wire [15:0] round_y_in,
    input  wire [2:0]  round_footprint_in,
    output reg         round_start_out,
    output reg  [3:0]  round_tag_out,
    output reg         round_first_out,
    output reg         round_last_out,
    output reg  [15:0] round_x_out,
    output reg  [15:0] round_y_out,
    output reg  [2:0]  round_footprint_out,

    // Best error and read-out requests, from the east
    input  wire [23:0] best_error_in,
    input  wire [3:0]  best_tag_in,
    input  wire        dump_read_in,
    input  wire [3:0]  dump_addr_in,
    input  wire [3:0]  dump_lane_in,
    output reg  [23:0] best_error_out,
    output reg  [3:0]  best_tag_out,
    output reg         dump_read_out,
    output reg  [3:0]  dump_addr_out,
    output reg  [3:0]  dump_lane_out,

    // Tile hand-over and block credit for the sequencer, from the east
    input  wire        tile_handed_in,
    input  wire        block_read_in,
    output reg         tile_handed_out,
    output reg         block_read_out,

    // Round results and read-out data, from the west
    input  wire        result_done_in,
    input  wire        result_hit_in,
    input  wire [23:0] result_error_in,
    input  wire [3:0]  result_lane_in,
    input  wire        dump_valid_in,
    input  wire [31:0] dump_data_in,
    output reg         result_done_out,
    output reg         result_hit_out,
    output reg  [23:0] result_error_out,
    output reg  [3:0]  result_lane_out,
    output reg         dump_valid_out,
    output reg  [31:0] dump_data_out,

    // Lane pair
    output reg         lane_rst_n,
    output reg         cand_load_a,
    output reg         cand_load_b,
    input  wire        res_done_a,
    input  wire        res_hit_a,
    input  wire [23:0] res_error_a,
    input  wire [31:0] dump_data_a,
    input  wire        res_done_b,
    input  wire        res_hit_b,
    input  wire [23:0] res_error_b,
    input  wire [31:0] dump_data_b
);

    localparam [3:0] LANE_A = 2 * STAGE;
    localparam [3:0] LANE_B = 2 * STAGE + 1;

    // Reset: the unit stage drives the lane pair, whose input registers are
    // the third stage, and the local stage resets the stage's own flops on
    // the same edge as the lanes.
    reg reset;

    (* keep *)
    always @(posedge clk) begin
        lane_rst_n <= !reset_root;
    end

    (* keep *)
    always @(posedge clk) begin
        reset <= !lane_rst_n;
    end

    // Eastbound stream and loads
    always @(posedge clk) begin
        if (reset) begin
            tex_valid_out <= 1'b0;
            tex_first_out <= 1'b0;
            cand_load_out <= 1'b0;
            cand_load_a <= 1'b0;
            cand_load_b <= 1'b0;
        end else begin
            tex_valid_out <= tex_valid_in;
            tex_first_out <= tex_first_in;
            cand_load_out <= cand_load_in;
            cand_load_a <= cand_load_in && cand_lane_in == LANE_A;
            cand_load_b <= cand_load_in && cand_lane_in == LANE_B;
        end
    end

    always @(posedge clk) begin
        tex_pass_out <= tex_pass_in;
        tex_index_out <= tex_index_in;
        tex_texel_out <= tex_texel_in;
        tex_footprint_out <= tex_footprint_in;
        tex_tag_out <= tex_tag_in;
        cand_live_out <= cand_live_in;
        cand_index_out <= cand_index_in;
        cand_word_out <= cand_word_in;
        cand_lane_out <= cand_lane_in;
    end

    // Eastbound round records
    always @(posedge clk) begin
        if (reset)
            round_start_out <= 1'b0;
        else
            round_start_out <= round_start_in;
    end

    always @(posedge clk) begin
        round_tag_out <= round_tag_in;
        round_first_out <= round_first_in;
        round_last_out <= round_last_in;
        round_x_out <= round_x_in;
        round_y_out <= round_y_in;
        round_footprint_out <= round_footprint_in;
    end

    // Westbound best error and read-out address
    always @(posedge clk) begin
        if (reset) begin
            best_error_out <= 24'hffffff;
            best_tag_out <= 4'd0;
            dump_read_out <= 1'b0;
        end else begin
            best_error_out <= best_error_in;
            best_tag_out <= best_tag_in;
            dump_read_out <= dump_read_in;
        end
    end

    always @(posedge clk) begin
        dump_addr_out <= dump_addr_in;
        dump_lane_out <= dump_lane_in;
    end

    // Westbound hand-over and credit
    always @(posedge clk) begin
        if (reset) begin
            tile_handed_out <= 1'b0;
            block_read_out <= 1'b0;
        end else begin
            tile_handed_out <= tile_handed_in;
            block_read_out <= block_read_in;
        end
    end

    // Lane outputs
    reg        done_a;
    reg        hit_a;
    reg [23:0] error_a;
    reg [31:0] data_a;
    reg        done_b;
    reg        hit_b;
    reg [23:0] error_b;
    reg [31:0] data_b;

    always @(posedge clk) begin
        if (reset) begin
            done_a <= 1'b0;
            done_b <= 1'b0;
        end else begin
            done_a <= res_done_a;
            done_b <= res_done_b;
        end
    end

    always @(posedge clk) begin
        hit_a <= res_hit_a;
        error_a <= res_error_a;
        data_a <= dump_data_a;
        hit_b <= res_hit_b;
        error_b <= res_error_b;
        data_b <= dump_data_b;
    end

    // Result reduction: least error, ties to the west
    wire b_beats_in = hit_b && (!result_hit_in || error_b < result_error_in);
    wire a_beats_in = hit_a && (!result_hit_in || error_a < result_error_in);
    wire b_beats_a = hit_b && (!hit_a || error_b < error_a);
    wire pick_b = b_beats_in && b_beats_a;
    wire pick_a = a_beats_in && !pick_b;

    always @(posedge clk) begin
        if (reset)
            result_done_out <= 1'b0;
        else
            result_done_out <= result_done_in && done_a && done_b;
    end

    always @(posedge clk) begin
        result_hit_out <= result_hit_in || hit_a || hit_b;
        if (pick_b) begin
            result_error_out <= error_b;
            result_lane_out <= LANE_B;
        end else if (pick_a) begin
            result_error_out <= error_a;
            result_lane_out <= LANE_A;
        end else begin
            result_error_out <= result_error_in;
            result_lane_out <= result_lane_in;
        end
    end

    // Read-out data: lane pins show a word two cycles after its address, and
    // the stage registers it once more, so the lane match is delayed three.
    reg [2:0] match_a;
    reg [2:0] match_b;

    always @(posedge clk) begin
        if (reset) begin
            match_a <= 3'd0;
            match_b <= 3'd0;
            dump_valid_out <= 1'b0;
        end else begin
            match_a <= {match_a[1:0], dump_read_out && dump_lane_out == LANE_A};
            match_b <= {match_b[1:0], dump_read_out && dump_lane_out == LANE_B};
            dump_valid_out <= dump_valid_in || match_a[2] || match_b[2];
        end
    end

    always @(posedge clk) begin
        if (match_a[2])
            dump_data_out <= data_a;
        else if (match_b[2])
            dump_data_out <= data_b;
        else
            dump_data_out <= dump_data_in;
    end

endmodule
