// Color quantization of one channel to a color range: encoded and unquantized values.
// The rank is (v * (L - 1) * 257 + 32768) >> 16, from the product v * (L - 1).
// Ranks of trit and quint ranges map to encoded values in the format's order,
// and the unquantized value follows the format's bit patterns.
module lane_color (
    input  wire        clk,
    input  wire [15:0] product,
    input  wire [7:0]  top,
    input  wire [3:0]  bits,
    input  wire        trit,
    input  wire        quint,
    output reg  [7:0]  encoded,
    output reg  [7:0]  unquantized
);

    // Rank
    wire [23:0] scaled = {product, 8'd0} + {8'd0, product} + 24'd32768;
    reg  [7:0]  rank;

    always @(posedge clk) begin
        rank <= scaled[23:16];
    end

    // Encoded value
    // Ranks in the upper half count down from the top, with the low bit set.
    reg       upper;
    reg [6:0] folded;
    reg [7:0] rank_2;

    always @(posedge clk) begin
        upper <= {1'b0, rank} > ({1'b0, top} >> 1);
        folded <= ({1'b0, rank} > ({1'b0, top} >> 1)) ? 7'(top - rank) : rank[6:0];
        rank_2 <= rank;
    end

    wire [6:0] digit_3 = folded % 7'd3;
    wire [6:0] digit_5 = folded % 7'd5;
    wire [6:0] rest_3 = folded / 7'd3;
    wire [6:0] rest_5 = folded / 7'd5;

    reg       upper_3;
    reg [2:0] digit;
    reg [5:0] rest;
    reg [7:0] rank_3;

    always @(posedge clk) begin
        upper_3 <= upper;
        digit <= trit ? digit_3[2:0] : digit_5[2:0];
        rest <= trit ? rest_3[5:0] : rest_5[5:0];
        rank_3 <= rank_2;
    end

    wire [7:0] low = {1'b0, rest, upper_3};
    wire [7:0] mixed = (8'(digit) << bits) | low;
    wire       plain = !trit && !quint;

    // Unquantized value
    reg [7:0] factor;
    reg [8:0] pattern;

    always @* begin
        case ({trit, bits})
            5'b1_0001: begin factor = 8'd204; pattern = 9'b000000000; end
            5'b1_0010: begin factor = 8'd93;  pattern = {low[1], 3'b000, low[1], 1'b0, low[1], low[1], 1'b0}; end
            5'b1_0011: begin factor = 8'd44;  pattern = {low[2], low[1], 3'b000, low[2], low[1], low[2], low[1]}; end
            5'b1_0100: begin factor = 8'd22;  pattern = {low[3], low[2], low[1], 3'b000, low[3], low[2], low[1]}; end
            5'b1_0101: begin factor = 8'd11;  pattern = {low[4], low[3], low[2], low[1], 3'b000, low[4], low[3]}; end
            5'b1_0110: begin factor = 8'd5;   pattern = {low[5], low[4], low[3], low[2], low[1], 3'b000, low[5]}; end
            5'b0_0001: begin factor = 8'd113; pattern = 9'b000000000; end
            5'b0_0010: begin factor = 8'd54;  pattern = {low[1], 4'b0000, low[1], low[1], 2'b00}; end
            5'b0_0011: begin factor = 8'd26;  pattern = {low[2], low[1], 4'b0000, low[2], low[1], low[2]}; end
            5'b0_0100: begin factor = 8'd13;  pattern = {low[3], low[2], low[1], 4'b0000, low[3], low[2]}; end
            default:   begin factor = 8'd6;   pattern = {low[4], low[3], low[2], low[1], 4'b0000, low[4]}; end
        endcase
    end

    wire [8:0] flip = {9{upper_3}};
    wire [8:0] product_term = 9'(digit * factor) + pattern;
    wire [8:0] mask_term = product_term ^ flip;
    wire [7:0] from_digit = {upper_3, mask_term[8:2]};

    // Bit replication
    reg [7:0] repeated;

    always @* begin
        case (bits)
            4'd1: repeated = {8{rank_3[0]}};
            4'd2: repeated = {4{rank_3[1:0]}};
            4'd3: repeated = {rank_3[2:0], rank_3[2:0], rank_3[2:1]};
            4'd4: repeated = {2{rank_3[3:0]}};
            4'd5: repeated = {rank_3[4:0], rank_3[4:2]};
            4'd6: repeated = {rank_3[5:0], rank_3[5:4]};
            4'd7: repeated = {rank_3[6:0], rank_3[6]};
            default: repeated = rank_3;
        endcase
    end

    always @(posedge clk) begin
        encoded <= plain ? rank_3 : mixed;
        unquantized <= plain ? repeated : from_digit;
    end

endmodule
