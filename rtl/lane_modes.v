// Round parameters decoded from the descriptor and the footprint: sizes, ranges and validity.
// The descriptor is decoded as the format's decoder would read the block,
// so a descriptor that no block mode, weight count or color range allows is
// not valid. Five register stages, ready five cycles after the inputs change.
module lane_modes (
    input  wire        clk,
    input  wire [31:0] word,
    input  wire [2:0]  footprint,
    output reg         valid,
    output reg  [4:0]  color_range,
    output reg  [7:0]  color_top,
    output reg  [3:0]  color_bits,
    output reg         color_trit,
    output reg         color_quint,
    output reg  [4:0]  weight_top,
    output reg  [2:0]  weight_bits,
    output reg         weight_trit,
    output reg         weight_quint,
    output reg  [2:0]  block_width,
    output reg  [2:0]  block_height,
    output reg  [2:0]  grid_width,
    output reg  [2:0]  grid_height,
    output reg  [3:0]  active
);

    // Levels of a range as {bits, trit, quint}
    function automatic [5:0] weight_shape(input [3:0] range);
        case (range)
            4'd0: weight_shape = {4'd1, 2'b00};
            4'd1: weight_shape = {4'd0, 2'b10};
            4'd2: weight_shape = {4'd2, 2'b00};
            4'd3: weight_shape = {4'd0, 2'b01};
            4'd4: weight_shape = {4'd1, 2'b10};
            4'd5: weight_shape = {4'd3, 2'b00};
            4'd6: weight_shape = {4'd1, 2'b01};
            4'd7: weight_shape = {4'd2, 2'b10};
            4'd8: weight_shape = {4'd4, 2'b00};
            4'd9: weight_shape = {4'd2, 2'b01};
            4'd10: weight_shape = {4'd3, 2'b10};
            default: weight_shape = {4'd5, 2'b00};
        endcase
    endfunction

    function automatic [5:0] color_shape(input [4:0] range);
        case (range)
            5'd0: color_shape = {4'd1, 2'b00};
            5'd1: color_shape = {4'd0, 2'b10};
            5'd2: color_shape = {4'd2, 2'b00};
            5'd3: color_shape = {4'd0, 2'b01};
            5'd4: color_shape = {4'd1, 2'b10};
            5'd5: color_shape = {4'd3, 2'b00};
            5'd6: color_shape = {4'd1, 2'b01};
            5'd7: color_shape = {4'd2, 2'b10};
            5'd8: color_shape = {4'd4, 2'b00};
            5'd9: color_shape = {4'd2, 2'b01};
            5'd10: color_shape = {4'd3, 2'b10};
            5'd11: color_shape = {4'd5, 2'b00};
            5'd12: color_shape = {4'd3, 2'b01};
            5'd13: color_shape = {4'd4, 2'b10};
            5'd14: color_shape = {4'd6, 2'b00};
            5'd15: color_shape = {4'd4, 2'b01};
            5'd16: color_shape = {4'd5, 2'b10};
            5'd17: color_shape = {4'd7, 2'b00};
            5'd18: color_shape = {4'd5, 2'b01};
            5'd19: color_shape = {4'd6, 2'b10};
            default: color_shape = {4'd8, 2'b00};
        endcase
    endfunction

    // Integer sequence encoding size of a number of values
    function automatic [8:0] sequence_size(input [6:0] values, input [5:0] shape);
        reg [9:0] size;
        begin
            size = {3'd0, values} * {6'd0, shape[5:2]};
            if (shape[1])
                size = size + (({3'd0, values} * 10'd8 + 10'd4) / 10'd5);
            if (shape[0])
                size = size + (({3'd0, values} * 10'd7 + 10'd2) / 10'd3);
            sequence_size = size[8:0];
        end
    endfunction

    // Levels less one, from the shape
    function automatic [8:0] top_level(input [5:0] shape);
        top_level = ((9'd1 << shape[5:2]) * (shape[1] ? 9'd3 : shape[0] ? 9'd5 : 9'd1)) - 9'd1;
    endfunction

    // Stage 1: sizes
    wire       two_partitions = word[0];
    wire [1:0] grid = word[12:11];
    wire [3:0] weight_range = word[16:13];
    wire       cem_rgba = word[17];
    wire       dual = word[18];
    wire [1:0] channel = word[20:19];

    reg [2:0] width_1;
    reg [2:0] height_1;
    reg [2:0] grid_width_1;
    reg [2:0] grid_height_1;

    always @* begin
        case (footprint)
            3'd0: {width_1, height_1} = {3'd4, 3'd4};
            3'd1: {width_1, height_1} = {3'd5, 3'd4};
            3'd2: {width_1, height_1} = {3'd5, 3'd5};
            3'd3: {width_1, height_1} = {3'd6, 3'd5};
            default: {width_1, height_1} = {3'd6, 3'd6};
        endcase
        case ({footprint, grid})
            5'b000_00: {grid_width_1, grid_height_1} = {3'd4, 3'd4};
            5'b000_01: {grid_width_1, grid_height_1} = {3'd3, 3'd3};
            5'b000_10: {grid_width_1, grid_height_1} = {3'd2, 3'd2};
            5'b000_11: {grid_width_1, grid_height_1} = {3'd4, 3'd2};
            5'b001_00: {grid_width_1, grid_height_1} = {3'd5, 3'd4};
            5'b001_01: {grid_width_1, grid_height_1} = {3'd4, 3'd3};
            5'b001_10: {grid_width_1, grid_height_1} = {3'd3, 3'd3};
            5'b001_11: {grid_width_1, grid_height_1} = {3'd2, 3'd2};
            5'b010_00: {grid_width_1, grid_height_1} = {3'd5, 3'd5};
            5'b010_01: {grid_width_1, grid_height_1} = {3'd4, 3'd4};
            5'b010_10: {grid_width_1, grid_height_1} = {3'd3, 3'd3};
            5'b010_11: {grid_width_1, grid_height_1} = {3'd2, 3'd2};
            5'b011_00: {grid_width_1, grid_height_1} = {3'd6, 3'd5};
            5'b011_01: {grid_width_1, grid_height_1} = {3'd5, 3'd4};
            5'b011_10: {grid_width_1, grid_height_1} = {3'd4, 3'd3};
            5'b011_11: {grid_width_1, grid_height_1} = {3'd3, 3'd3};
            5'b100_00: {grid_width_1, grid_height_1} = {3'd6, 3'd6};
            5'b100_01: {grid_width_1, grid_height_1} = {3'd5, 3'd5};
            5'b100_10: {grid_width_1, grid_height_1} = {3'd4, 3'd4};
            default: {grid_width_1, grid_height_1} = {3'd3, 3'd3};
        endcase
    end

    reg [6:0] weights_2;
    reg [5:0] weight_shape_2;
    reg       shape_valid_2;
    reg [4:0] color_values_2;
    reg [5:0] config_size_2;

    always @(posedge clk) begin
        block_width <= width_1;
        block_height <= height_1;
        grid_width <= grid_width_1;
        grid_height <= grid_height_1;
        weights_2 <= ({4'd0, grid_width_1} * {4'd0, grid_height_1}) << dual;
        weight_shape_2 <= weight_shape(weight_range);
        shape_valid_2 <= footprint <= 3'd4
                         && weight_range <= 4'd11
                         && !(dual && two_partitions)
                         && !(grid_width_1 == 3'd6 && grid_height_1 == 3'd6 && (weight_range > 4'd5 || dual));
        color_values_2 <= (cem_rgba ? 5'd8 : 5'd6) << two_partitions;
        config_size_2 <= (two_partitions ? 6'd29 : 6'd17) + (dual ? 6'd2 : 6'd0);
        active <= (cem_rgba ? 4'b1111 : 4'b0111) & ~(dual ? (4'b0001 << channel) : 4'b0000);
    end

    // Stage 2: the three terms of the weight bits
    reg [8:0] bit_term_3;
    reg [7:0] trit_term_3;
    reg [7:0] quint_term_3;
    reg [6:0] weights_3;
    reg [5:0] weight_shape_3;
    reg       shape_valid_3;
    reg [4:0] color_values_3;
    reg [5:0] config_size_3;

    always @(posedge clk) begin
        bit_term_3 <= 9'({2'd0, weights_2} * {5'd0, weight_shape_2[5:2]});
        trit_term_3 <= weight_shape_2[1] ? 8'(({3'd0, weights_2} * 10'd8 + 10'd4) / 10'd5) : 8'd0;
        quint_term_3 <= weight_shape_2[0] ? 8'(({3'd0, weights_2} * 10'd7 + 10'd2) / 10'd3) : 8'd0;
        weights_3 <= weights_2;
        weight_shape_3 <= weight_shape_2;
        shape_valid_3 <= shape_valid_2;
        color_values_3 <= color_values_2;
        config_size_3 <= config_size_2;
    end

    // Stage 3: weight bits and the bits left for the colors
    reg [8:0] weight_size_4;
    reg [8:0] free_4;
    reg [6:0] weights_4;
    reg [5:0] weight_shape_4;
    reg       shape_valid_4;
    reg [4:0] color_values_4;

    wire [8:0] weight_size_next = bit_term_3 + {1'b0, trit_term_3} + {1'b0, quint_term_3};

    always @(posedge clk) begin
        weight_size_4 <= weight_size_next;
        free_4 <= 9'd128 - {3'd0, config_size_3} - weight_size_next;
        weights_4 <= weights_3;
        weight_shape_4 <= weight_shape_3;
        shape_valid_4 <= shape_valid_3;
        color_values_4 <= color_values_3;
    end

    // Stage 4: the highest color range whose values fit in the bits left.
    // The sizes are constants for each of the four value counts.
    reg  [4:0] range_next;
    reg  [4:0] range_5;
    reg        valid_5;
    reg  [5:0] weight_shape_5;
    integer r;

    always @* begin
        range_next = 5'd0;
        for (r = 1; r <= 20; r = r + 1) begin
            case (color_values_4)
                5'd6: if (sequence_size(7'd6, color_shape(5'(r))) <= free_4) range_next = 5'(r);
                5'd8: if (sequence_size(7'd8, color_shape(5'(r))) <= free_4) range_next = 5'(r);
                5'd12: if (sequence_size(7'd12, color_shape(5'(r))) <= free_4) range_next = 5'(r);
                default: if (sequence_size(7'd16, color_shape(5'(r))) <= free_4) range_next = 5'(r);
            endcase
        end
    end

    always @(posedge clk) begin
        range_5 <= range_next;
        valid_5 <= shape_valid_4
                   && weights_4 <= 7'd64
                   && weight_size_4 >= 9'd24
                   && weight_size_4 <= 9'd96;
        weight_shape_5 <= weight_shape_4;
    end

    // Stage 5: the ranges' levels and shapes
    wire [5:0] color_shape_5 = color_shape(range_5);

    always @(posedge clk) begin
        valid <= valid_5 && range_5 >= 5'd4;
        color_range <= range_5;
        color_top <= 8'(top_level(color_shape_5));
        color_bits <= color_shape_5[5:2];
        color_trit <= color_shape_5[1];
        color_quint <= color_shape_5[0];
        weight_top <= 5'(top_level(weight_shape_5));
        weight_bits <= 3'(weight_shape_5[5:2]);
        weight_trit <= weight_shape_5[1];
        weight_quint <= weight_shape_5[0];
    end

endmodule
