// Latch-based clock gate, mapped to the library's integrated gate in synthesis
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    reg enable_latched;

    always_latch begin
        if (!clk)
            enable_latched = enable | test_enable;
    end

    assign gated_clk = clk & enable_latched;

endmodule
