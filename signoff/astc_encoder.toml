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

# The lane's LEF, GDS and Liberty come from its own routed run, which does
# not exist yet, so the top is judged with the lane's RTL ports only.
[[macro]]
name = "astc_lane"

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
