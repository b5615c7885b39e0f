# Candidate lane, hardened on its own and placed N times at the top
include = "signoff/astc_lane.limits.toml"
design = "designs/astc_lane.json"

# flow variant whose results are judged (signoff run ... -D variant=NAME)
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/astc_lane/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/astc_lane/$variant/6_final.odb"
gds = "build/flow/results/asap7/astc_lane/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/astc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/astc_lane.shift.sdc"]

# Lane ports are registered on both sides, with the spine flop at most
# 50 um away, so the outside takes 40% of the period each way.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
