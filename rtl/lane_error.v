// Pass 3: weight infill, endpoint interpolation, squared error and the running sum.
// Each texel reads the four grid weights around it for each plane, infills
// them with the decoder's fixed-point factors and decodes its four channels.
// The sum, its add and the compare with the best error close in one cycle,
// and the first sum at or above the best error aborts the candidate.
module lane_error (
    input  wire          clk,
    input  wire          reset,
    input  wire          error_clk,
    input  wire          clear,
    input  wire          valid,
    input  wire [5:0]    index,
    input  wire [31:0]   texel,
    input  wire [35:0]   partitions,
    input  wire [2:0]    block_width,
    input  wire [2:0]    block_height,
    input  wire [2:0]    grid_width,
    input  wire [2:0]    grid_height,
    input  wire          dual,
    input  wire [1:0]    channel,
    input  wire [2:0]    weight_bits,
    input  wire          weight_trit,
    input  wire          weight_quint,
    input  wire [127:0]  endpoint_colors,
    input  wire [319:0]  weights,
    input  wire [23:0]   bound,
    output wire          busy,
    output reg  [23:0]   total,
    output reg           aborted
);

    // Infill position along one axis, the grid cell and its 1/16 fraction
    function automatic [6:0] grid_step(input [2:0] size, input [2:0] grid, input [2:0] position);
        reg [12:0] scaled;
        begin
            case ({size, grid})
                {3'd4, 3'd2}: scaled = 13'd342 * position;
                {3'd4, 3'd3}: scaled = 13'd684 * position;
                {3'd4, 3'd4}: scaled = 13'd1026 * position;
                {3'd5, 3'd2}: scaled = 13'd256 * position;
                {3'd5, 3'd3}: scaled = 13'd512 * position;
                {3'd5, 3'd4}: scaled = 13'd768 * position;
                {3'd5, 3'd5}: scaled = 13'd1024 * position;
                {3'd6, 3'd3}: scaled = 13'd410 * position;
                {3'd6, 3'd4}: scaled = 13'd615 * position;
                {3'd6, 3'd5}: scaled = 13'd820 * position;
                default: scaled = 13'd1025 * position;
            endcase
            scaled = scaled + 13'd32;
            grid_step = scaled[12:6];
        end
    endfunction

    // Weight unquantization
    // The result is the 6-bit value and a flag for values above 32, whose
    // extra one the infill adds as a separate term.
    function automatic [6:0] unquantize_weight(input [4:0] value);
        reg [4:0] low;
        reg [2:0] digit;
        reg [6:0] flip;
        reg [6:0] term;
        reg [6:0] pattern;
        reg [6:0] mixed;
        reg [5:0] plain;
        reg [5:0] result;
        begin
            low = value & ~(5'h1F << weight_bits);
            digit = 3'(value >> weight_bits);
            flip = {7{low[0]}};
            case ({weight_trit, weight_bits[1:0]})
                3'b1_01: begin term = (digit == 3'd0) ? 7'd0 : (digit == 3'd1) ? 7'd50 : 7'd100; pattern = 7'd0; end
                3'b1_10: begin term = (digit == 3'd0) ? 7'd0 : (digit == 3'd1) ? 7'd23 : 7'd46; pattern = {low[1], 3'b000, low[1], 1'b0, low[1]}; end
                3'b1_11: begin term = (digit == 3'd0) ? 7'd0 : (digit == 3'd1) ? 7'd11 : 7'd22; pattern = {low[2], low[1], 3'b000, low[2], low[1]}; end
                3'b0_01: begin term = (digit == 3'd0) ? 7'd0 : (digit == 3'd1) ? 7'd28 : (digit == 3'd2) ? 7'd56 : (digit == 3'd3) ? 7'd84 : 7'd112; pattern = 7'd0; end
                default: begin term = (digit == 3'd0) ? 7'd0 : (digit == 3'd1) ? 7'd13 : (digit == 3'd2) ? 7'd26 : (digit == 3'd3) ? 7'd39 : 7'd52; pattern = {low[1], 4'b0000, low[1], 1'b0}; end
            endcase
            mixed = (term + pattern) ^ flip;
            case (weight_bits)
                3'd1: plain = {6{value[0]}};
                3'd2: plain = {3{value[1:0]}};
                3'd3: plain = {2{value[2:0]}};
                3'd4: plain = {value[3:0], value[3:2]};
                default: plain = {value[4:0], value[4]};
            endcase
            if (!weight_trit && !weight_quint)
                result = plain;
            else if (weight_bits == 3'd0 && weight_trit)
                result = (value == 5'd0) ? 6'd0 : (value == 5'd1) ? 6'd32 : 6'd63;
            else if (weight_bits == 3'd0)
                result = (value == 5'd0) ? 6'd0 : (value == 5'd1) ? 6'd16 : (value == 5'd2) ? 6'd32 : (value == 5'd3) ? 6'd47 : 6'd63;
            else
                result = {flip[5], mixed[6:2]};
            unquantize_weight = {result > 6'd32, result};
        end
    endfunction

    // Stage 1: texel position
    reg        valid_1;
    reg [31:0] texel_1;
    reg        partition_1;
    reg [2:0]  x_1;
    reg [2:0]  y_1;

    reg [2:0] row;
    reg [2:0] column;

    always @* begin
        case (block_width)
            3'd4: row = 3'(index / 6'd4);
            3'd5: row = 3'(index / 6'd5);
            default: row = 3'(index / 6'd6);
        endcase
        column = 3'(index - row * block_width);
    end

    always @(posedge clk) begin
        if (reset)
            valid_1 <= 1'b0;
        else
            valid_1 <= valid;
    end

    always @(posedge error_clk) begin
        texel_1 <= texel;
        partition_1 <= partitions[index];
        x_1 <= column;
        y_1 <= row;
    end

    // Stage 2: grid cell and fractions
    reg        valid_2;
    reg [31:0] texel_2;
    reg        partition_2;
    reg [6:0]  step_s_2;
    reg [6:0]  step_t_2;

    always @(posedge clk) begin
        if (reset)
            valid_2 <= 1'b0;
        else
            valid_2 <= valid_1;
    end

    always @(posedge error_clk) begin
        texel_2 <= texel_1;
        partition_2 <= partition_1;
        step_s_2 <= grid_step(block_width, grid_width, x_1);
        step_t_2 <= grid_step(block_height, grid_height, y_1);
    end

    // Stage 3: grid points and factors
    // A zero fraction points the neighbours back at the cell, so that every
    // read stays inside the grid.
    wire [3:0] fraction_s = step_s_2[3:0];
    wire [3:0] fraction_t = step_t_2[3:0];
    wire [5:0] base = {3'd0, step_s_2[6:4]} + step_t_2[6:4] * grid_width;
    wire [5:0] point_01 = base + {5'd0, fraction_s != 4'd0};
    wire [5:0] point_10 = base + ((fraction_t != 4'd0) ? {3'd0, grid_width} : 6'd0);
    wire [5:0] point_11 = point_10 + {5'd0, fraction_s != 4'd0};
    wire [7:0] corner = fraction_s * fraction_t + 8'd8;
    wire [4:0] factor_11 = {1'b0, corner[7:4]};

    wire [5:0] point [0:3];

    assign point[0] = base;
    assign point[1] = point_01;
    assign point[2] = point_10;
    assign point[3] = point_11;

    reg        valid_3;
    reg [31:0] texel_3;
    reg        partition_3;
    reg [4:0]  pair_3 [0:3];
    reg        upper_3 [0:3];
    reg [4:0]  factor_3 [0:3];
    integer k;

    always @(posedge clk) begin
        if (reset)
            valid_3 <= 1'b0;
        else
            valid_3 <= valid_2;
    end

    always @(posedge error_clk) begin
        texel_3 <= texel_2;
        partition_3 <= partition_2;
        for (k = 0; k < 4; k = k + 1) begin
            pair_3[k] <= dual ? point[k][4:0] : point[k][5:1];
            upper_3[k] <= !dual && point[k][0];
        end
        factor_3[0] <= 5'd16 - {1'b0, fraction_s} - {1'b0, fraction_t} + factor_11;
        factor_3[1] <= {1'b0, fraction_s} - factor_11;
        factor_3[2] <= {1'b0, fraction_t} - factor_11;
        factor_3[3] <= factor_11;
    end

    // Stage 4: weights
    reg        valid_4;
    reg [31:0] texel_4;
    reg        partition_4;
    reg [4:0]  factor_4 [0:3];
    reg [6:0]  grid_weight_4 [0:1][0:3];
    wire [9:0] weight_pair [0:31];
    reg  [9:0] pair_read [0:3];
    reg  [4:0] plane_read [0:1][0:3];

    // Weights are read in pairs of slots. With dual plane a pair holds both
    // planes of one grid point, and otherwise two neighbouring points.
    genvar w;
    generate
        for (w = 0; w < 32; w = w + 1) begin : g_weight_pair
            assign weight_pair[w] = weights[10*w +: 10];
        end
    endgenerate

    always @* begin
        for (k = 0; k < 4; k = k + 1) begin
            pair_read[k] = weight_pair[pair_3[k]];
            plane_read[0][k] = upper_3[k] ? pair_read[k][9:5] : pair_read[k][4:0];
            plane_read[1][k] = pair_read[k][9:5];
        end
    end

    always @(posedge clk) begin
        if (reset)
            valid_4 <= 1'b0;
        else
            valid_4 <= valid_3;
    end

    always @(posedge error_clk) begin
        texel_4 <= texel_3;
        partition_4 <= partition_3;
        for (k = 0; k < 4; k = k + 1) begin
            factor_4[k] <= factor_3[k];
            grid_weight_4[0][k] <= unquantize_weight(plane_read[0][k]);
            grid_weight_4[1][k] <= unquantize_weight(plane_read[1][k]);
        end
    end

    // Stage 5: infill
    reg        valid_5;
    reg [31:0] texel_5;
    reg [6:0]  plane_weight_5 [0:1];
    reg [7:0]  color_low_5 [0:3];
    reg [8:0]  color_delta_5 [0:3];
    reg [3:0]  second_plane;
    reg [10:0] infill [0:1];
    integer plane;
    integer c;

    // Second-plane channels
    always @(posedge clk) begin
        second_plane <= dual ? (4'b0001 << channel) : 4'b0000;
    end

    always @* begin
        for (plane = 0; plane < 2; plane = plane + 1) begin
            infill[plane] = 11'd8;
            for (k = 0; k < 4; k = k + 1)
                infill[plane] = infill[plane] + {5'd0, grid_weight_4[plane][k][5:0]} * {6'd0, factor_4[k]}
                                + (grid_weight_4[plane][k][6] ? {6'd0, factor_4[k]} : 11'd0);
        end
    end

    always @(posedge clk) begin
        if (reset)
            valid_5 <= 1'b0;
        else
            valid_5 <= valid_4;
    end

    always @(posedge error_clk) begin
        texel_5 <= texel_4;
        plane_weight_5[0] <= infill[0][10:4];
        plane_weight_5[1] <= infill[1][10:4];
        for (c = 0; c < 4; c = c + 1) begin
            color_low_5[c] <= endpoint_colors[64*partition_4 + 16*c +: 8];
            color_delta_5[c] <= {1'b0, endpoint_colors[64*partition_4 + 16*c + 8 +: 8]} - {1'b0, endpoint_colors[64*partition_4 + 16*c +: 8]};
        end
    end

    // Stage 6: interpolation
    reg               valid_6;
    reg        [31:0] texel_6;
    reg        [13:0] blend_6 [0:3];
    reg        [13:0] blend [0:3];
    reg        [6:0]  channel_weight;
    reg signed [17:0] blend_signed;

    always @* begin
        for (c = 0; c < 4; c = c + 1) begin
            channel_weight = second_plane[c] ? plane_weight_5[1] : plane_weight_5[0];
            blend_signed = $signed({4'b0000, color_low_5[c], 6'd0}) + $signed(color_delta_5[c]) * $signed({1'b0, channel_weight});
            blend[c] = blend_signed[13:0];
        end
    end

    always @(posedge clk) begin
        if (reset)
            valid_6 <= 1'b0;
        else
            valid_6 <= valid_5;
    end

    always @(posedge error_clk) begin
        texel_6 <= texel_5;
        for (c = 0; c < 4; c = c + 1)
            blend_6[c] <= blend[c];
    end

    // Stage 7: decoded value and distance
    reg        valid_7;
    reg [7:0]  distance_7 [0:3];
    reg [7:0]  distance [0:3];
    reg [21:0] widened;
    reg [7:0]  decoded;
    reg [8:0]  above;
    reg [8:0]  below;

    // Both differences are formed, so the distance needs no negation after
    // the subtract.
    always @* begin
        for (c = 0; c < 4; c = c + 1) begin
            widened = {blend_6[c], 8'd0} + {8'd0, blend_6[c]} + 22'd32;
            decoded = widened[21:14];
            above = {1'b0, texel_6[8*c +: 8]} - {1'b0, decoded};
            below = {1'b0, decoded} - {1'b0, texel_6[8*c +: 8]};
            distance[c] = above[8] ? below[7:0] : above[7:0];
        end
    end

    always @(posedge clk) begin
        if (reset)
            valid_7 <= 1'b0;
        else
            valid_7 <= valid_6;
    end

    always @(posedge error_clk) begin
        for (c = 0; c < 4; c = c + 1)
            distance_7[c] <= distance[c];
    end

    // Stage 8: squares
    reg        valid_8;
    reg [15:0] square_8 [0:3];

    always @(posedge clk) begin
        if (reset)
            valid_8 <= 1'b0;
        else
            valid_8 <= valid_7;
    end

    always @(posedge error_clk) begin
        for (c = 0; c < 4; c = c + 1)
            square_8[c] <= distance_7[c] * distance_7[c];
    end

    // Stage 9: texel error
    reg         valid_9;
    reg  [17:0] error_9;
    wire [17:0] square_sum;
    wire [17:0] square_carry;

    lane_csa_tree #(
        .ROWS  (4),
        .WIDTH (18)
    ) u_squares (
        .rows  ({2'd0, square_8[3], 2'd0, square_8[2], 2'd0, square_8[1], 2'd0, square_8[0]}),
        .sum   (square_sum),
        .carry (square_carry)
    );

    always @(posedge clk) begin
        if (reset)
            valid_9 <= 1'b0;
        else
            valid_9 <= valid_8;
    end

    always @(posedge error_clk) begin
        error_9 <= square_sum + square_carry;
    end

    assign busy = valid || valid_1 || valid_2 || valid_3 || valid_4 || valid_5 || valid_6 || valid_7 || valid_8 || valid_9;

    // Error loop
    // The sum, its add and the compare with the best error close in one cycle.
    wire [23:0] total_next = total + {6'd0, error_9};
    wire [24:0] margin = {1'b0, total} + {7'd0, error_9} - {1'b0, bound};

    always @(posedge error_clk) begin
        if (clear) begin
            total <= 24'd0;
            aborted <= 1'b0;
        end else if (valid_9) begin
            total <= total_next;
            aborted <= aborted || !margin[24];
        end
    end

endmodule
