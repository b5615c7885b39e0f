// Pass 2: projection extremes per partition with their quantized colors, and the kept values.
// The first texel of a partition sets both extremes, and later texels replace
// one only on a strict compare, so the lowest texel index wins ties. The
// second plane's channel has its own extremes over the whole tile.
module lane_extremes (
    input  wire          clk,
    input  wire          reset,
    input  wire          scan_en,
    input  wire          valid,
    input  wire          first,
    input  wire [5:0]    index,
    input  wire          partition,
    input  wire [24:0]   projection,
    input  wire [7:0]    channel_value,
    input  wire [1:0]    channel,
    input  wire [31:0]   encoded,
    input  wire [31:0]   unquantized,
    output reg  [1:0]    seen,
    output wire [49:0]   lowest,
    output wire [49:0]   highest,
    output wire [63:0]   low_encoded,
    output wire [63:0]   high_encoded,
    output wire [63:0]   low_unquantized,
    output wire [63:0]   high_unquantized,
    output reg  [7:0]    channel_low,
    output reg  [7:0]    channel_high,
    output reg  [7:0]    channel_low_encoded,
    output reg  [7:0]    channel_high_encoded,
    output reg  [7:0]    channel_low_unquantized,
    output reg  [7:0]    channel_high_unquantized,
    output wire [899:0]  kept_projection,
    output wire [287:0]  kept_channel
);

    wire [24:0] low_value [0:1];
    wire [24:0] high_value [0:1];
    wire [31:0] low_code [0:1];
    wire [31:0] high_code [0:1];
    wire [31:0] low_color [0:1];
    wire [31:0] high_color [0:1];

    wire new_channel_low = first || channel_value < channel_low;
    wire new_channel_high = first || channel_value > channel_high;

    always @(posedge clk) begin
        if (reset)
            seen <= 2'b00;
        else if (valid && first)
            seen <= {partition, !partition};
        else if (valid)
            seen[partition] <= 1'b1;
    end

    // Partition extremes
    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : g_partition
            wire       low_clk;
            wire       high_clk;
            reg [24:0] low_value_reg;
            reg [24:0] high_value_reg;
            reg [31:0] low_code_reg;
            reg [31:0] high_code_reg;
            reg [31:0] low_color_reg;
            reg [31:0] high_color_reg;

            // Each partition compares with its own extremes, which keeps the
            // partition select off the compare path.
            wire       fresh = first || !seen[p];
            wire       new_low = fresh || $signed(projection) < $signed(low_value_reg);
            wire       new_high = fresh || $signed(projection) > $signed(high_value_reg);

            clock_gate u_low_gate (
                .clk         (clk),
                .enable      (valid && partition == p && new_low),
                .test_enable (scan_en),
                .gated_clk   (low_clk)
            );

            clock_gate u_high_gate (
                .clk         (clk),
                .enable      (valid && partition == p && new_high),
                .test_enable (scan_en),
                .gated_clk   (high_clk)
            );

            always @(posedge low_clk) begin
                low_value_reg <= projection;
                low_code_reg <= encoded;
                low_color_reg <= unquantized;
            end

            always @(posedge high_clk) begin
                high_value_reg <= projection;
                high_code_reg <= encoded;
                high_color_reg <= unquantized;
            end

            assign low_value[p] = low_value_reg;
            assign high_value[p] = high_value_reg;
            assign low_code[p] = low_code_reg;
            assign high_code[p] = high_code_reg;
            assign low_color[p] = low_color_reg;
            assign high_color[p] = high_color_reg;
        end
    endgenerate

    assign lowest = {low_value[1], low_value[0]};
    assign highest = {high_value[1], high_value[0]};
    assign low_encoded = {low_code[1], low_code[0]};
    assign high_encoded = {high_code[1], high_code[0]};
    assign low_unquantized = {low_color[1], low_color[0]};
    assign high_unquantized = {high_color[1], high_color[0]};

    // Second-plane channel extremes
    wire channel_low_clk;
    wire channel_high_clk;

    clock_gate u_channel_low_gate (
        .clk         (clk),
        .enable      (valid && new_channel_low),
        .test_enable (scan_en),
        .gated_clk   (channel_low_clk)
    );

    clock_gate u_channel_high_gate (
        .clk         (clk),
        .enable      (valid && new_channel_high),
        .test_enable (scan_en),
        .gated_clk   (channel_high_clk)
    );

    always @(posedge channel_low_clk) begin
        channel_low <= channel_value;
        channel_low_encoded <= encoded[8*channel +: 8];
        channel_low_unquantized <= unquantized[8*channel +: 8];
    end

    always @(posedge channel_high_clk) begin
        channel_high <= channel_value;
        channel_high_encoded <= encoded[8*channel +: 8];
        channel_high_unquantized <= unquantized[8*channel +: 8];
    end

    // Kept values, one clock gate per texel
    genvar t;
    generate
        for (t = 0; t < 36; t = t + 1) begin : g_kept
            wire       keep_clk;
            reg [24:0] kept_value;
            reg [7:0]  kept_byte;

            clock_gate u_keep_gate (
                .clk         (clk),
                .enable      (valid && index == t),
                .test_enable (scan_en),
                .gated_clk   (keep_clk)
            );

            always @(posedge keep_clk) begin
                kept_value <= projection;
                kept_byte <= channel_value;
            end

            assign kept_projection[25*t +: 25] = kept_value;
            assign kept_channel[8*t +: 8] = kept_byte;
        end
    endgenerate

endmodule
