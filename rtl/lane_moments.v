// Pass-1 moments of both partitions: texel count, channel sums and the ten channel products
module lane_moments (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         clear,
    input  wire         valid,
    input  wire         partition,
    input  wire [31:0]  texel,
    input  wire [159:0] products,
    output wire [11:0]  count,
    output wire [111:0] sums,
    output wire [439:0] moments
);

    wire [5:0]  count_acc [0:1];
    wire [13:0] sum_acc [0:1][0:3];
    wire [21:0] product_acc [0:1][0:9];

    // One adder per value, on the texel's own partition
    wire [5:0]  count_next = count_acc[partition] + 6'd1;
    wire [13:0] sum_next [0:3];
    wire [21:0] product_next [0:9];

    genvar c;
    genvar e;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_sum
            assign sum_next[c] = sum_acc[partition][c] + {6'd0, texel[8*c +: 8]};
            assign sums[14*c +: 14] = sum_acc[0][c];
            assign sums[56 + 14*c +: 14] = sum_acc[1][c];
        end
        for (e = 0; e < 10; e = e + 1) begin : g_product
            assign product_next[e] = product_acc[partition][e] + {6'd0, products[16*e +: 16]};
            assign moments[22*e +: 22] = product_acc[0][e];
            assign moments[220 + 22*e +: 22] = product_acc[1][e];
        end
    endgenerate

    assign count = {count_acc[1], count_acc[0]};

    // Partition registers, cleared at the round start
    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : g_partition
            wire       partition_clk;
            wire       own = partition == p;
            reg [5:0]  count_reg;
            reg [13:0] sum_reg [0:3];
            reg [21:0] product_reg [0:9];
            integer    k;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (clear || (valid && own)),
                .test_enable (scan_en),
                .gated_clk   (partition_clk)
            );

            always @(posedge partition_clk) begin
                count_reg <= clear ? 6'd0 : count_next;
                for (k = 0; k < 4; k = k + 1)
                    sum_reg[k] <= clear ? 14'd0 : sum_next[k];
                for (k = 0; k < 10; k = k + 1)
                    product_reg[k] <= clear ? 22'd0 : product_next[k];
            end

            assign count_acc[p] = count_reg;
            for (c = 0; c < 4; c = c + 1) begin : g_sum_view
                assign sum_acc[p][c] = sum_reg[c];
            end
            for (e = 0; e < 10; e = e + 1) begin : g_product_view
                assign product_acc[p][e] = product_reg[e];
            end
        end
    endgenerate

endmodule
