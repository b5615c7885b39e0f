// Probe seed match: one seed of the seed table per cycle against the split mask
// The two-partition pattern of every seed and footprint is worked out at
// elaboration with the format's partition selection function and held as a
// constant table of 80 masks. Each cycle one mask is compared with the split
// mask, the disagreeing texels are counted and the score max(agree, T - agree)
// is passed on with the seed's table position.
module probe_seed_score (
    input  wire        clk,
    input  wire        reset,
    input  wire        start,
    input  wire [2:0]  footprint,
    input  wire [5:0]  texel_total,
    input  wire [35:0] split_mask,
    output reg         score_valid,
    output reg  [3:0]  score_position,
    output reg  [5:0]  score
);

    `include "astc_tables.vh"

    function automatic [31:0] partition_hash(input [31:0] seed_value);
        reg [31:0] value;
        begin
            value = seed_value;
            value = value ^ (value >> 15);
            value = value * 32'heede0891;
            value = value ^ (value >> 5);
            value = value + (value << 16);
            value = value ^ (value >> 7);
            value = value ^ (value >> 3);
            value = value ^ (value << 6);
            value = value ^ (value >> 17);
            partition_hash = value;
        end
    endfunction

    // Texel i is set when it falls in partition 1. Small-block mode doubles
    // the coordinates below 31 texels, and z is zero.
    function automatic [35:0] seed_pattern(input integer footprint_code, input [9:0] seed);
        integer width;
        integer height;
        integer index;
        integer x;
        integer y;
        integer shift_1;
        integer shift_2;
        reg [31:0] random;
        reg [7:0]  factor_1;
        reg [7:0]  factor_2;
        reg [7:0]  factor_3;
        reg [7:0]  factor_4;
        reg [31:0] line_a;
        reg [31:0] line_b;
        begin
            width = (footprint_code == 0) ? 4 : (footprint_code <= 2) ? 5 : 6;
            height = (footprint_code <= 1) ? 4 : (footprint_code <= 3) ? 5 : 6;
            random = partition_hash({22'd0, seed} + 32'd1024);
            factor_1 = {4'd0, random[3:0]} * {4'd0, random[3:0]};
            factor_2 = {4'd0, random[7:4]} * {4'd0, random[7:4]};
            factor_3 = {4'd0, random[11:8]} * {4'd0, random[11:8]};
            factor_4 = {4'd0, random[15:12]} * {4'd0, random[15:12]};
            if (seed[0]) begin
                shift_1 = seed[1] ? 4 : 5;
                shift_2 = 5;
            end else begin
                shift_1 = 5;
                shift_2 = seed[1] ? 4 : 5;
            end
            factor_1 = factor_1 >> shift_1;
            factor_2 = factor_2 >> shift_2;
            factor_3 = factor_3 >> shift_1;
            factor_4 = factor_4 >> shift_2;
            seed_pattern = 36'd0;
            for (index = 0; index < width * height; index = index + 1) begin
                x = index % width;
                y = index / width;
                if (width * height < 31) begin
                    x = 2 * x;
                    y = 2 * y;
                end
                line_a = (factor_1 * x + factor_2 * y + (random >> 14)) & 32'h3f;
                line_b = (factor_3 * x + factor_4 * y + (random >> 10)) & 32'h3f;
                seed_pattern[index] = line_a < line_b;
            end
        end
    endfunction

    function automatic [80 * 36 - 1:0] pattern_table(input integer unused);
        integer footprint_code;
        integer position;
        begin
            pattern_table = {80 * 36{1'b0}};
            for (footprint_code = 0; footprint_code < 5; footprint_code = footprint_code + 1)
                for (position = 0; position < 16; position = position + 1)
                    pattern_table[(16 * footprint_code + position) * 36 +: 36] = seed_pattern(footprint_code, seed_table(position[3:0]));
        end
    endfunction

    localparam [80 * 36 - 1:0] PATTERNS = pattern_table(0);

    wire [35:0] patterns [0:79];

    genvar p;
    generate
        for (p = 0; p < 80; p = p + 1) begin : g_pattern
            assign patterns[p] = PATTERNS[36 * p +: 36];
        end
    endgenerate

    // Seed counter
    reg       running;
    reg [3:0] position;

    always @(posedge clk) begin
        if (reset) begin
            running <= 1'b0;
            position <= 4'd0;
        end else if (start) begin
            running <= 1'b1;
            position <= 4'd0;
        end else if (running) begin
            running <= position != 4'd15;
            position <= position + 4'd1;
        end
    end

    // Disagreeing texels. Mask bits past T are zero, and so are the patterns.
    wire [6:0] pattern_index = {footprint, position};

    reg        compare_valid;
    reg [3:0]  compare_position;
    reg [35:0] compare_bits;

    always @(posedge clk) begin
        if (reset)
            compare_valid <= 1'b0;
        else
            compare_valid <= running;
    end

    always @(posedge clk) begin
        compare_position <= position;
        compare_bits <= patterns[pattern_index] ^ split_mask;
    end

    // Population count as a tree of small adders
    reg [1:0] count_3 [0:11];
    reg [2:0] count_6 [0:5];
    reg [3:0] count_12 [0:2];
    reg [5:0] disagree;

    integer k;

    always @* begin
        for (k = 0; k < 12; k = k + 1)
            count_3[k] = {1'b0, compare_bits[3 * k]} + {1'b0, compare_bits[3 * k + 1]} + {1'b0, compare_bits[3 * k + 2]};
        for (k = 0; k < 6; k = k + 1)
            count_6[k] = {1'b0, count_3[2 * k]} + {1'b0, count_3[2 * k + 1]};
        for (k = 0; k < 3; k = k + 1)
            count_12[k] = {1'b0, count_6[2 * k]} + {1'b0, count_6[2 * k + 1]};
        disagree = {2'b00, count_12[0]} + {2'b00, count_12[1]} + {2'b00, count_12[2]};
    end

    reg       count_valid;
    reg [3:0] count_position;
    reg [5:0] count_disagree;

    always @(posedge clk) begin
        if (reset)
            count_valid <= 1'b0;
        else
            count_valid <= compare_valid;
    end

    always @(posedge clk) begin
        count_position <= compare_position;
        count_disagree <= disagree;
    end

    // Score, the larger of the agreeing and disagreeing counts
    wire [5:0] count_agree = texel_total - count_disagree;

    always @(posedge clk) begin
        if (reset)
            score_valid <= 1'b0;
        else
            score_valid <= count_valid;
    end

    always @(posedge clk) begin
        score_position <= count_position;
        score <= (count_agree > count_disagree) ? count_agree : count_disagree;
    end

endmodule
