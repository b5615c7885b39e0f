// Reset synchronizer and the root of the internal reset tree
module reset_pipeline (
    input  wire clk,
    input  wire rst_n,
    output wire lane_reset,
    output wire reset_next,
    output wire reset
);

    wire reset_n_sync;

    reset_sync u_reset_sync (
        .clk          (clk),
        .rst_n        (rst_n),
        .reset_n_sync (reset_n_sync)
    );

    // Three stages to every top unit. The lanes take the root stage through
    // one spine stage flop and their own input register, so that every flop
    // of the macro leaves reset on the same edge.
    reg stage_1;
    reg stage_2;
    reg stage_3;

    always @(posedge clk) begin
        stage_1 <= !reset_n_sync;
        stage_2 <= stage_1;
        stage_3 <= stage_2;
    end

    assign lane_reset = stage_1;
    assign reset_next = stage_2;
    assign reset = stage_3;

endmodule
