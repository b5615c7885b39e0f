// Reset synchronizer: asynchronous assertion, two-stage synchronous release
module reset_sync (
    input  wire clk,
    input  wire rst_n,
    output wire reset_n_sync
);

    reg stage_1;
    reg stage_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_1 <= 1'b0;
            stage_2 <= 1'b0;
        end else begin
            stage_1 <= 1'b1;
            stage_2 <= stage_1;
        end
    end

    assign reset_n_sync = stage_2;

endmodule
