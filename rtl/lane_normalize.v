// Vector normalization to signed 16 bits, rounded half up, in Booth window form
module lane_normalize (
    input  wire [131:0] value,
    input  wire [31:0]  magnitude,
    output reg  [67:0]  result
);

    // Bit length of the largest magnitude
    reg [5:0] length;
    integer bit_index;

    always @* begin
        length = 6'd0;
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
            if (magnitude[bit_index])
                length = 6'(bit_index + 1);
        end
    end

    // Each value is shifted to twice its result, y. The result rounded half
    // up is then y[16:1] + y[0], which is what the dot units read from the
    // Booth window y, so no increment is needed here.
    wire       shift_right = length > 6'd14;
    wire [5:0] right_amount = length - 6'd15;
    wire [5:0] left_amount = 6'd15 - length;

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_component
            wire [32:0] component = value[33*c +: 33];
            wire [32:0] shifted_right = $signed(component) >>> right_amount;
            wire [32:0] shifted_left = component << left_amount;
            wire [16:0] doubled = shift_right ? shifted_right[16:0] : shifted_left[16:0];

            always @* begin
                result[17*c +: 17] = (length == 6'd0) ? 17'd0 : doubled;
            end
        end
    endgenerate

endmodule
