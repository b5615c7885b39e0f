# Encoder top level with its hardened lanes and five SRAM macros
kind = "block"
kit = "asap7"

# planned size ceiling: twice the top's own estimate of 15,000 cells
cells = 30000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# resolve input: 65% of the period each way
[[timing.port]]
name = "rsv_*"
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# block output
[[timing.port]]
name = "blk_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# remaining ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# top share of the 3% static drop; each lane holds the other 0.5%
[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x32 = 2.0

# sustained throughput with the shortlist as long as the lane count
[[goal]]
figure = "bench_cycles_per_block_6x6"
max = 144

[[goal]]
figure = "bench_cycles_per_block_4x4"
max = 80

# outline at RTL freeze: six lanes a row with 4 um channels, two rows and
# the spine of upright SRAMs (264,936 um2), with 2% for resynthesis
[[goal]]
figure = "die_area_um2"
max = 270000
