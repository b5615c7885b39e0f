// Gap 2: endpoints, swap, and the encoded weight of every grid point.
// The cycle after the extremes are final, the swap is decided and the grid
// points start through a seven-stage rank pipeline, one a cycle for each
// plane. Grid point g is written before pass 3 reads it, because no texel
// needs a grid point above its own index.
module lane_weights (
    input  wire          clk,
    input  wire          reset,
    input  wire          scan_en,
    input  wire          weight_clk,
    input  wire          live,
    input  wire          start,
    input  wire          two_partitions,
    input  wire          cem_rgba,
    input  wire          dual,
    input  wire [3:0]    second_plane,
    input  wire [2:0]    block_width,
    input  wire [2:0]    block_height,
    input  wire [2:0]    grid_width,
    input  wire [2:0]    grid_height,
    input  wire [4:0]    weight_top,
    input  wire [2:0]    weight_bits,
    input  wire          weight_trit,
    input  wire          weight_quint,
    input  wire [1:0]    seen,
    input  wire [49:0]   lowest,
    input  wire [49:0]   highest,
    input  wire [63:0]   low_encoded,
    input  wire [63:0]   high_encoded,
    input  wire [63:0]   low_unquantized,
    input  wire [63:0]   high_unquantized,
    input  wire [7:0]    channel_low,
    input  wire [7:0]    channel_high,
    input  wire [7:0]    channel_low_encoded,
    input  wire [7:0]    channel_high_encoded,
    input  wire [7:0]    channel_low_unquantized,
    input  wire [7:0]    channel_high_unquantized,
    input  wire [899:0]  kept_projection,
    input  wire [287:0]  kept_channel,
    input  wire [35:0]   partitions,
    output wire          busy,
    output reg  [1:0]    swapped,
    output reg  [127:0]  endpoint_colors,
    output reg  [127:0]  endpoint_codes,
    output wire [319:0]  weights
);

    // Grid point to texel coordinate, rounded half up
    function automatic [2:0] grid_texel(input [2:0] size, input [2:0] grid, input [2:0] point);
        begin
            if (point == 3'd0)
                grid_texel = 3'd0;
            else if (point == grid - 3'd1)
                grid_texel = size - 3'd1;
            else if (grid == size)
                grid_texel = point;
            else begin
                case ({size, grid, point})
                    {3'd4, 3'd3, 3'd1}: grid_texel = 3'd2;
                    {3'd5, 3'd3, 3'd1}: grid_texel = 3'd2;
                    {3'd5, 3'd4, 3'd1}: grid_texel = 3'd1;
                    {3'd5, 3'd4, 3'd2}: grid_texel = 3'd3;
                    {3'd6, 3'd3, 3'd1}: grid_texel = 3'd3;
                    {3'd6, 3'd4, 3'd1}: grid_texel = 3'd2;
                    {3'd6, 3'd4, 3'd2}: grid_texel = 3'd3;
                    {3'd6, 3'd5, 3'd1}: grid_texel = 3'd1;
                    {3'd6, 3'd5, 3'd2}: grid_texel = 3'd3;
                    default: grid_texel = 3'd4;
                endcase
            end
        end
    endfunction

    // Rank to encoded weight
    function automatic [4:0] encode_weight(input [4:0] rank);
        reg       upper;
        reg [4:0] folded;
        reg [2:0] digit;
        reg [4:0] rest;
        begin
            upper = rank > (weight_top >> 1);
            folded = upper ? weight_top - rank : rank;
            digit = weight_trit ? 3'(folded % 5'd3) : 3'(folded % 5'd5);
            rest = weight_trit ? folded / 5'd3 : folded / 5'd5;
            if ((!weight_trit && !weight_quint) || weight_bits == 3'd0)
                encode_weight = rank;
            else
                encode_weight = 5'(({2'd0, digit} << weight_bits) | (rest << 1) | {4'd0, upper});
        end
    endfunction

    // Endpoints and swap
    // The endpoint bytes are chosen by a mux per byte rather than by a
    // variable part-select write, which Yosys reads differently from
    // simulators when the target is an array element. The second plane's
    // channel comes one-hot from a register, so each byte select is a
    // single gate.
    reg  [31:0] code_0 [0:1];
    reg  [31:0] code_1 [0:1];
    reg  [31:0] color_0 [0:1];
    reg  [31:0] color_1 [0:1];
    reg  [9:0]  total_0 [0:1];
    reg  [9:0]  total_1 [0:1];
    reg  [25:0] span_next [0:1];
    reg  [4:0]  shift_next [0:1];
    reg  [31:0] low_code_bytes;
    reg  [31:0] high_code_bytes;
    reg  [31:0] low_color_bytes;
    reg  [31:0] high_color_bytes;
    reg         empty_partition;
    integer p;
    integer c;
    integer k;

    always @* begin
        for (p = 0; p < 2; p = p + 1) begin
            for (c = 0; c < 4; c = c + 1) begin
                if (second_plane[c]) begin
                    low_code_bytes[8*c +: 8] = channel_low_encoded;
                    high_code_bytes[8*c +: 8] = channel_high_encoded;
                    low_color_bytes[8*c +: 8] = channel_low_unquantized;
                    high_color_bytes[8*c +: 8] = channel_high_unquantized;
                end else begin
                    low_code_bytes[8*c +: 8] = low_encoded[32*p + 8*c +: 8];
                    high_code_bytes[8*c +: 8] = high_encoded[32*p + 8*c +: 8];
                    low_color_bytes[8*c +: 8] = low_unquantized[32*p + 8*c +: 8];
                    high_color_bytes[8*c +: 8] = high_unquantized[32*p + 8*c +: 8];
                end
            end
            if (!cem_rgba) begin
                low_code_bytes[31:24] = 8'd0;
                high_code_bytes[31:24] = 8'd0;
            end
            empty_partition = !seen[p] || (p == 1 && !two_partitions);
            code_0[p] = empty_partition ? 32'd0 : low_code_bytes;
            code_1[p] = empty_partition ? 32'd0 : high_code_bytes;
            color_0[p] = empty_partition ? 32'd0 : low_color_bytes;
            color_1[p] = empty_partition ? 32'd0 : high_color_bytes;
            total_0[p] = {2'd0, color_0[p][7:0]} + {2'd0, color_0[p][15:8]} + {2'd0, color_0[p][23:16]};
            total_1[p] = {2'd0, color_1[p][7:0]} + {2'd0, color_1[p][15:8]} + {2'd0, color_1[p][23:16]};
            if (!cem_rgba) begin
                color_0[p] = {8'd255, color_0[p][23:0]};
                color_1[p] = {8'd255, color_1[p][23:0]};
            end
            span_next[p] = 26'($signed(highest[25*p +: 25]) - $signed(lowest[25*p +: 25]));
            shift_next[p] = 5'd0;
            for (k = 9; k < 26; k = k + 1) begin
                if (span_next[p][k])
                    shift_next[p] = 5'(k - 7);
            end
        end
    end

    reg [25:0] span [0:1];
    reg [4:0]  shift [0:1];
    reg [7:0]  channel_span;
    wire       setup_clk;

    clock_gate u_setup_gate (
        .clk         (clk),
        .enable      (live && start),
        .test_enable (scan_en),
        .gated_clk   (setup_clk)
    );

    always @(posedge setup_clk) begin
        for (p = 0; p < 2; p = p + 1) begin
            swapped[p] <= total_1[p] < total_0[p];
            span[p] <= span_next[p];
            shift[p] <= shift_next[p];
        end
        channel_span <= channel_high - channel_low;
    end

    // Endpoints in their final order
    // They come straight from the pass-2 registers, which hold until the
    // next round's pass 2.
    always @* begin
        for (p = 0; p < 2; p = p + 1) begin
            for (c = 0; c < 4; c = c + 1) begin
                if (swapped[p]) begin
                    endpoint_colors[64*p + 16*c +: 16] = {color_0[p][8*c +: 8], color_1[p][8*c +: 8]};
                    endpoint_codes[64*p + 16*c +: 16] = {code_0[p][8*c +: 8], code_1[p][8*c +: 8]};
                end else begin
                    endpoint_colors[64*p + 16*c +: 16] = {color_1[p][8*c +: 8], color_0[p][8*c +: 8]};
                    endpoint_codes[64*p + 16*c +: 16] = {code_1[p][8*c +: 8], code_0[p][8*c +: 8]};
                end
            end
        end
    end

    // Divisors
    reg [7:0]  span8 [0:1];
    reg [8:0]  divisor [0:1];
    reg [10:0] divisor_3 [0:1];
    reg [10:0] channel_divisor_3;
    reg [1:0]  span_zero;
    reg        channel_zero;

    always @(posedge weight_clk) begin
        for (p = 0; p < 2; p = p + 1) begin
            span8[p] <= 8'(span[p] >> shift[p]);
            span_zero[p] <= 8'(span[p] >> shift[p]) == 8'd0;
            divisor[p] <= {span8[p], 1'b0};
            divisor_3[p] <= {1'b0, span8[p], 2'b00} + {2'b00, span8[p], 1'b0};
        end
        channel_divisor_3 <= {1'b0, channel_span, 2'b00} + {2'b00, channel_span, 1'b0};
        channel_zero <= channel_span == 8'd0;
    end

    // Grid order
    // The texel of each grid point is registered along with the point, so
    // that R1 only reads the kept values. The idle point is 0, whose texel is
    // texel 0.
    reg       stream;
    wire      points_active = start || stream;
    reg [2:0] point_x;
    reg [2:0] point_y;
    reg [5:0] point;
    reg [5:0] texel;
    reg [2:0] next_x;
    reg [2:0] next_y;

    wire last_x = point_x == grid_width - 3'd1;
    wire last_point = last_x && point_y == grid_height - 3'd1;

    always @* begin
        if (reset || (points_active && last_point)) begin
            next_x = 3'd0;
            next_y = 3'd0;
        end else if (points_active) begin
            next_x = last_x ? 3'd0 : point_x + 3'd1;
            next_y = last_x ? point_y + 3'd1 : point_y;
        end else begin
            next_x = point_x;
            next_y = point_y;
        end
    end

    wire [2:0] texel_x = grid_texel(block_width, grid_width, next_x);
    wire [2:0] texel_y = grid_texel(block_height, grid_height, next_y);

    always @(posedge clk) begin
        point_x <= next_x;
        point_y <= next_y;
        texel <= texel_y * block_width + {3'd0, texel_x};
        if (reset || (points_active && last_point)) begin
            stream <= 1'b0;
            point <= 6'd0;
        end else if (points_active) begin
            stream <= 1'b1;
            point <= point + 6'd1;
        end
    end

    // R1: kept values
    wire [24:0] kept_value [0:35];
    wire [7:0]  kept_byte [0:35];

    genvar t;
    generate
        for (t = 0; t < 36; t = t + 1) begin : g_kept
            assign kept_value[t] = kept_projection[25*t +: 25];
            assign kept_byte[t] = kept_channel[8*t +: 8];
        end
    endgenerate

    reg        valid_1;
    reg [5:0]  point_1;
    reg [24:0] projection_1;
    reg [7:0]  channel_1;
    reg        partition_1;
    reg [24:0] low_1;
    reg [24:0] high_1;
    wire       texel_partition = partitions[texel];

    always @(posedge clk) begin
        if (reset)
            valid_1 <= 1'b0;
        else
            valid_1 <= points_active;
    end

    always @(posedge weight_clk) begin
        point_1 <= point;
        projection_1 <= kept_value[texel];
        channel_1 <= kept_byte[texel];
        partition_1 <= texel_partition;
        low_1 <= lowest[25*texel_partition +: 25];
        high_1 <= highest[25*texel_partition +: 25];
    end

    // R2: distances
    reg        valid_2;
    reg [5:0]  point_2;
    reg        partition_2;
    reg [7:0]  distance_2;
    reg [7:0]  channel_distance_2;

    wire [25:0] from_low = 26'($signed(projection_1) - $signed(low_1));
    wire [25:0] from_high = 26'($signed(high_1) - $signed(projection_1));
    wire [25:0] distance = swapped[partition_1] ? from_high : from_low;

    always @(posedge clk) begin
        if (reset)
            valid_2 <= 1'b0;
        else
            valid_2 <= valid_1;
    end

    always @(posedge weight_clk) begin
        point_2 <= point_1;
        partition_2 <= partition_1;
        distance_2 <= 8'(distance >> shift[partition_1]);
        channel_distance_2 <= swapped[0] ? channel_high - channel_1 : channel_1 - channel_low;
    end

    // R3: numerators
    reg        valid_3;
    reg [5:0]  point_3;
    reg        partition_3;
    reg [13:0] numerator_3;
    reg [13:0] channel_numerator_3;

    always @(posedge clk) begin
        if (reset)
            valid_3 <= 1'b0;
        else
            valid_3 <= valid_2;
    end

    always @(posedge weight_clk) begin
        point_3 <= point_2;
        partition_3 <= partition_2;
        numerator_3 <= 14'({weight_top, 1'b0} * distance_2) + {6'd0, span8[partition_2]};
        channel_numerator_3 <= 14'({weight_top, 1'b0} * channel_distance_2) + {6'd0, channel_span};
    end

    // R4 and R5: quotient, two bits a stage
    reg        valid_4;
    reg        valid_5;
    reg        valid_6;
    reg [5:0]  point_4;
    reg [5:0]  point_5;
    reg        partition_4;
    reg        partition_5;
    reg [13:0] remainder_4;
    reg [13:0] remainder_5;
    reg [4:0]  quotient_4;
    reg [4:0]  quotient_5;
    reg [13:0] channel_remainder_4;
    reg [13:0] channel_remainder_5;
    reg [4:0]  channel_quotient_4;
    reg [4:0]  channel_quotient_5;

    function automatic [15:0] radix_step(input [13:0] value, input [13:0] single, input [13:0] triple, input [2:0] scale);
        reg [15:0] one;
        reg [15:0] two;
        reg [15:0] three;
        begin
            one = {2'b00, value} - ({2'b00, single} << scale);
            two = {2'b00, value} - ({2'b00, single} << (scale + 3'd1));
            three = {2'b00, value} - ({2'b00, triple} << scale);
            if (!three[15])
                radix_step = {2'd3, three[13:0]};
            else if (!two[15])
                radix_step = {2'd2, two[13:0]};
            else if (!one[15])
                radix_step = {2'd1, one[13:0]};
            else
                radix_step = {2'd0, value};
        end
    endfunction

    wire [15:0] step_4 = radix_step(numerator_3, {5'd0, divisor[partition_3]}, {3'd0, divisor_3[partition_3]}, 3'd3);
    wire [15:0] channel_step_4 = radix_step(channel_numerator_3, {5'd0, channel_span, 1'b0}, {3'd0, channel_divisor_3}, 3'd3);
    wire [15:0] step_5 = radix_step(remainder_4, {5'd0, divisor[partition_4]}, {3'd0, divisor_3[partition_4]}, 3'd1);
    wire [15:0] channel_step_5 = radix_step(channel_remainder_4, {5'd0, channel_span, 1'b0}, {3'd0, channel_divisor_3}, 3'd1);

    always @(posedge clk) begin
        if (reset) begin
            valid_4 <= 1'b0;
            valid_5 <= 1'b0;
            valid_6 <= 1'b0;
        end else begin
            valid_4 <= valid_3;
            valid_5 <= valid_4;
            valid_6 <= valid_5;
        end
    end

    always @(posedge weight_clk) begin
        point_4 <= point_3;
        partition_4 <= partition_3;
        remainder_4 <= step_4[13:0];
        quotient_4 <= {step_4[15:14], 3'd0};
        channel_remainder_4 <= channel_step_4[13:0];
        channel_quotient_4 <= {channel_step_4[15:14], 3'd0};
        point_5 <= point_4;
        partition_5 <= partition_4;
        remainder_5 <= step_5[13:0];
        quotient_5 <= quotient_4 | {2'd0, step_5[15:14], 1'b0};
        channel_remainder_5 <= channel_step_5[13:0];
        channel_quotient_5 <= channel_quotient_4 | {2'd0, channel_step_5[15:14], 1'b0};
    end

    assign busy = points_active || valid_1 || valid_2 || valid_3 || valid_4 || valid_5 || valid_6;

    // R6: last quotient bit
    // Both possible ranks are encoded alongside the compare, and R7 picks one.
    reg [4:0] code_low_6;
    reg [4:0] code_high_6;
    reg       rank_up_6;
    reg [4:0] channel_code_low_6;
    reg [4:0] channel_code_high_6;
    reg       channel_rank_up_6;
    reg [5:0] slot_6;

    always @(posedge weight_clk) begin
        code_low_6 <= encode_weight(span_zero[partition_5] ? 5'd0 : quotient_5);
        code_high_6 <= encode_weight(span_zero[partition_5] ? 5'd0 : quotient_5 | 5'd1);
        rank_up_6 <= remainder_5 >= {5'd0, divisor[partition_5]};
        channel_code_low_6 <= encode_weight(channel_zero ? 5'd0 : channel_quotient_5);
        channel_code_high_6 <= encode_weight(channel_zero ? 5'd0 : channel_quotient_5 | 5'd1);
        channel_rank_up_6 <= channel_remainder_5 >= {5'd0, channel_span, 1'b0};
        slot_6 <= dual ? {point_5[4:0], 1'b0} : point_5;
    end

    // R7: write
    // Odd slots take plane 2 with dual plane. Every slot is cleared at the
    // start, so those past the grid read zero.
    wire [4:0] code_6 = rank_up_6 ? code_high_6 : code_low_6;
    wire [4:0] channel_code_6 = channel_rank_up_6 ? channel_code_high_6 : channel_code_low_6;
    wire [4:0] plane_1_code = start ? 5'd0 : code_6;
    wire [4:0] odd_code = start ? 5'd0 : dual ? channel_code_6 : code_6;
    wire [5:0] pair_slot = slot_6 | 6'd1;

    genvar w;
    generate
        for (w = 0; w < 64; w = w + 1) begin : g_weight
            wire      slot_clk;
            reg [4:0] code;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (live && (start || (valid_6 && (slot_6 == w || (dual && pair_slot == w))))),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                code <= (w % 2 == 1) ? odd_code : plane_1_code;
            end

            assign weights[5*w +: 5] = code;
        end
    endgenerate

endmodule
