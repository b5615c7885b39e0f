// ASTC 2D block mode and weight count of a descriptor's grid and range
module packer_block_mode (
    input  wire [2:0]  footprint,
    input  wire [1:0]  grid,
    input  wire [3:0]  wrange,
    input  wire        dual,
    output reg  [10:0] block_mode,
    output reg  [6:0]  weight_count
);

    // Grid size
    reg [2:0] grid_width;
    reg [2:0] grid_height;

    always @* begin
        case ({footprint, grid})
            5'b000_00: {grid_width, grid_height} = {3'd4, 3'd4};
            5'b000_01: {grid_width, grid_height} = {3'd3, 3'd3};
            5'b000_10: {grid_width, grid_height} = {3'd2, 3'd2};
            5'b000_11: {grid_width, grid_height} = {3'd4, 3'd2};
            5'b001_00: {grid_width, grid_height} = {3'd5, 3'd4};
            5'b001_01: {grid_width, grid_height} = {3'd4, 3'd3};
            5'b001_10: {grid_width, grid_height} = {3'd3, 3'd3};
            5'b001_11: {grid_width, grid_height} = {3'd2, 3'd2};
            5'b010_00: {grid_width, grid_height} = {3'd5, 3'd5};
            5'b010_01: {grid_width, grid_height} = {3'd4, 3'd4};
            5'b010_10: {grid_width, grid_height} = {3'd3, 3'd3};
            5'b010_11: {grid_width, grid_height} = {3'd2, 3'd2};
            5'b011_00: {grid_width, grid_height} = {3'd6, 3'd5};
            5'b011_01: {grid_width, grid_height} = {3'd5, 3'd4};
            5'b011_10: {grid_width, grid_height} = {3'd4, 3'd3};
            5'b011_11: {grid_width, grid_height} = {3'd3, 3'd3};
            5'b100_00: {grid_width, grid_height} = {3'd6, 3'd6};
            5'b100_01: {grid_width, grid_height} = {3'd5, 3'd5};
            5'b100_10: {grid_width, grid_height} = {3'd4, 3'd4};
            5'b100_11: {grid_width, grid_height} = {3'd3, 3'd3};
            default:   {grid_width, grid_height} = {3'd2, 3'd2};
        endcase
    end

    // Weight range as the R field and the high-precision bit
    wire       high_precision = wrange >= 4'd6;
    wire [2:0] range_field = high_precision ? wrange[2:0] - 3'd4 : wrange[2:0] + 3'd2;

    // Layout by grid shape. The 6x6 grid has neither dual plane nor the
    // high-precision bit, and the template rows never ask for them there.
    always @* begin
        if (grid_width >= 3'd4 && grid_height <= 3'd5)
            block_mode = {dual, high_precision, grid_width[1:0], grid_height[1:0] - 2'd2, range_field[0], 2'b00, range_field[2:1]};
        else if (grid_width <= 3'd3)
            block_mode = {dual, high_precision, 1'b1, grid_width[0], grid_height[1:0] - 2'd2, range_field[0], 2'b11, range_field[2:1]};
        else
            block_mode = {4'b0010, 2'b00, range_field[0], range_field[2:1], 2'b00};
    end

    // Weights per plane, doubled for dual plane
    wire [5:0] plane_weights = grid_width * grid_height;

    always @* begin
        weight_count = dual ? {plane_weights, 1'b0} : {1'b0, plane_weights};
    end

endmodule
