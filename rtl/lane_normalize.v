// Vector normalization to signed 16 bits, rounded half up, in Booth window form
module lane_normalize (
    input  wire [131:0] value,
    input  wire [31:0]  magnitude,
    output reg  [67:0]  result
);

    // Leading zeros of the largest magnitude
    // A tree of (any one, zeros above it) pairs, so that no bit of the count
    // waits on a priority chain. A zero magnitude means zero values, which
    // give zero whatever the count.
    reg [31:0] any [0:5];
    reg [4:0]  zeros [0:5][0:31];
    integer level;
    integer group;
    reg [4:0]  width;

    always @* begin
        for (group = 0; group < 32; group = group + 1) begin
            any[0][group] = magnitude[group];
            zeros[0][group] = 5'd0;
        end
        for (level = 1; level <= 5; level = level + 1) begin
            width = 5'd1 << (level - 1);
            for (group = 0; group < 32 >> level; group = group + 1) begin
                any[level][group] = any[level-1][2*group+1] || any[level-1][2*group];
                zeros[level][group] = any[level-1][2*group+1] ? zeros[level-1][2*group+1] : width + zeros[level-1][2*group];
            end
        end
    end

    wire [4:0] shift = zeros[5][0];

    // Shifting left by the count puts the top bit of the largest magnitude at
    // bit 31, so bits 32 to 17, extended by the sign, are twice the result, y,
    // for every length. The
    // result rounded half up is then y[16:1] + y[0], which is what the dot
    // units read from the Booth window y, so no increment is needed here. The
    // stages take the count from its top bit, which the tree settles first.
    reg [32:0] shifted [0:5];
    integer c;
    integer stage;

    always @* begin
        for (c = 0; c < 4; c = c + 1) begin
            shifted[5] = value[33*c +: 33];
            for (stage = 4; stage >= 0; stage = stage - 1)
                shifted[stage] = shift[stage] ? shifted[stage+1] << (1 << stage) : shifted[stage+1];
            result[17*c +: 17] = {shifted[0][32], shifted[0][32:17]};
        end
    end

endmodule
