// Channel products of one texel a cycle, for the moments or the color quantization
module lane_products (
    input  wire         clk,
    input  wire         quantize,
    input  wire [31:0]  texel,
    input  wire [7:0]   levels_less_one,
    output reg  [159:0] products
);

    wire [7:0] x0 = texel[7:0];
    wire [7:0] x1 = texel[15:8];
    wire [7:0] x2 = texel[23:16];
    wire [7:0] x3 = texel[31:24];

    // Products in moment order (0,0) (0,1) (0,2) (0,3) (1,1) (1,2) (1,3) (2,2) (2,3) (3,3).
    // For the quantization the multipliers of (0,1) (0,2) (0,3) (1,2) take
    // channels 0 to 3 against the levels less one.
    wire [7:0] left_1 = x0;
    wire [7:0] left_2 = quantize ? x1 : x0;
    wire [7:0] left_3 = quantize ? x2 : x0;
    wire [7:0] left_5 = quantize ? x3 : x1;
    wire [7:0] right_1 = quantize ? levels_less_one : x1;
    wire [7:0] right_2 = quantize ? levels_less_one : x2;
    wire [7:0] right_3 = quantize ? levels_less_one : x3;
    wire [7:0] right_5 = quantize ? levels_less_one : x2;

    // Squares from their 36 distinct partial products
    function automatic [15:0] square(input [7:0] x);
        integer i;
        integer j;
        reg [15:0] total;
        begin
            total = 16'd0;
            for (i = 0; i < 8; i = i + 1) begin
                total = total + ({15'd0, x[i]} << (2 * i));
                for (j = i + 1; j < 8; j = j + 1)
                    total = total + ({15'd0, x[i] & x[j]} << (i + j + 1));
            end
            square = total;
        end
    endfunction

    always @(posedge clk) begin
        products[15:0] <= square(x0);
        products[31:16] <= left_1 * right_1;
        products[47:32] <= left_2 * right_2;
        products[63:48] <= left_3 * right_3;
        products[79:64] <= square(x1);
        products[95:80] <= left_5 * right_5;
        products[111:96] <= x1 * x3;
        products[127:112] <= square(x2);
        products[143:128] <= x2 * x3;
        products[159:144] <= square(x3);
    end

endmodule
