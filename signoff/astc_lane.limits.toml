# Candidate lane, hardened and placed N times in astc_encoder
kind = "block"
kit = "asap7"

# planned size ceiling: twice the lane estimate of 26,000 cells
cells = 52000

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

# lane share of the 3% static drop; the top holds the other 2.5%
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline at RTL freeze: 2:3 at 58% starting utilization of the
# scan-inserted cells (147.0 x 98.0 um, 14,412 um2), with 2% for resynthesis
[[goal]]
figure = "die_area_um2"
max = 14700
