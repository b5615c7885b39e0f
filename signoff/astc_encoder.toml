# Encoder top level with its N hardened lanes and five SRAM macros
include = "signoff/astc_encoder.limits.toml"
design = "designs/astc_encoder.json"
patience = 4

[files]
synth = "build/flow/results/asap7/astc_encoder/base/1_2_yosys.v"
odb = "build/flow/results/asap7/astc_encoder/base/6_final.odb"
gds = "build/flow/results/asap7/astc_encoder/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/astc_encoder.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/astc_encoder.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "astc_lane"
lef = "build/flow/results/asap7/astc_lane/base/astc_lane.lef"
gds = "build/flow/results/asap7/astc_lane/base/6_final.gds"
lib = { slow = "build/flow/results/asap7/astc_lane/base/astc_lane_slow.lib", fast = "build/flow/results/asap7/astc_lane/base/astc_lane_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the outside reset is asserted asynchronously and released through the two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
