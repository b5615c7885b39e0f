// Reset synchronizer and the root stage of the internal reset tree
module reset_pipeline #(
    parameter ROOTS = 6
) (
    input  wire             clk,
    input  wire             rst_n,
    output wire [ROOTS-1:0] reset_root
);

    wire reset_n_sync;

    reset_sync u_reset_sync (
        .clk          (clk),
        .rst_n        (rst_n),
        .reset_n_sync (reset_n_sync)
    );

    // One root flop per lane pair column. Each unit and spine stage adds its
    // own unit stage and local stage, so every flop of the macro still leaves
    // reset three edges after the synchronizer. The copies are kept apart in
    // synthesis, which would otherwise merge them into one flop that reaches
    // across the die.
    genvar r;
    generate
        for (r = 0; r < ROOTS; r = r + 1) begin : gen_root
            reg root;

            (* keep *)
            always @(posedge clk) begin
                root <= !reset_n_sync;
            end

            assign reset_root[r] = root;
        end
    endgenerate

endmodule
