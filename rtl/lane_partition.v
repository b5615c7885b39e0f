// Two-partition selection: the seed hash once per round, then one texel a cycle
module lane_partition (
    input  wire       clk,
    input  wire       start_clk,
    input  wire       scan_en,
    input  wire       round_start,
    input  wire       two_partitions,
    input  wire [9:0] seed,
    input  wire       small_block,
    input  wire [2:0] texel_x,
    input  wire [2:0] texel_y,
    output reg        partition
);

    localparam [31:0] HASH_FACTOR = 32'hEEDE0891;

    // Hash stage A
    // The first shifts and adds of the hash are one constant multiplication,
    // taken here in two halves of the seed.
    wire [10:0] hash_input = {1'b1, seed};
    reg  [31:0] product_low;
    reg  [31:0] product_high;
    reg  [9:0]  seed_a;

    always @(posedge start_clk) begin
        product_low <= {26'd0, hash_input[5:0]} * HASH_FACTOR;
        product_high <= ({27'd0, hash_input[10:6]} * HASH_FACTOR) << 6;
        seed_a <= seed;
    end

    // Stages B and C take their new values in the two cycles after the
    // round start, and are first read in the third.
    reg [1:0] hash_update;
    wire      hash_clk;

    always @(posedge clk) begin
        hash_update <= {hash_update[0], round_start};
    end

    clock_gate u_hash_gate (
        .clk         (clk),
        .enable      (|hash_update),
        .test_enable (scan_en),
        .gated_clk   (hash_clk)
    );

    // Hash stage B
    wire [31:0] mixed_b = product_low + product_high;
    reg  [31:0] hash_b;
    reg  [9:0]  seed_b;

    always @(posedge hash_clk) begin
        hash_b <= mixed_b ^ (mixed_b >> 5);
        seed_b <= seed_a;
    end

    // Hash stage C: the remaining steps
    wire [31:0] step_1 = hash_b + (hash_b << 16);
    wire [31:0] step_2 = step_1 ^ (step_1 >> 7);
    wire [31:0] step_3 = step_2 ^ (step_2 >> 3);
    wire [31:0] step_4 = step_3 ^ (step_3 << 6);
    wire [31:0] random = step_4 ^ (step_4 >> 17);

    wire [2:0] shift_1 = (seed_b[0] && seed_b[1]) ? 3'd4 : 3'd5;
    wire [2:0] shift_2 = (!seed_b[0] && seed_b[1]) ? 3'd4 : 3'd5;

    reg [15:0] nibbles;
    reg [2:0]  first_shift;
    reg [2:0]  second_shift;
    reg [5:0]  offset_a;
    reg [5:0]  offset_b;

    always @(posedge hash_clk) begin
        nibbles <= random[15:0];
        first_shift <= shift_1;
        second_shift <= shift_2;
        offset_a <= random[19:14];
        offset_b <= random[15:10];
    end

    // Per texel
    // With two partitions the scores c and d are zero.
    wire [7:0] square_1 = nibbles[3:0] * nibbles[3:0];
    wire [7:0] square_2 = nibbles[7:4] * nibbles[7:4];
    wire [7:0] square_3 = nibbles[11:8] * nibbles[11:8];
    wire [7:0] square_4 = nibbles[15:12] * nibbles[15:12];
    wire [3:0] factor_1 = 4'(square_1 >> first_shift);
    wire [3:0] factor_2 = 4'(square_2 >> second_shift);
    wire [3:0] factor_3 = 4'(square_3 >> first_shift);
    wire [3:0] factor_4 = 4'(square_4 >> second_shift);
    wire [3:0] x = small_block ? {texel_x, 1'b0} : {1'b0, texel_x};
    wire [3:0] y = small_block ? {texel_y, 1'b0} : {1'b0, texel_y};
    wire [5:0] score_a = 6'(factor_1 * x) + 6'(factor_2 * y) + offset_a;
    wire [5:0] score_b = 6'(factor_3 * x) + 6'(factor_4 * y) + offset_b;

    always @(posedge clk) begin
        partition <= two_partitions && score_a < score_b;
    end

endmodule
