# Encoder top level with its N hardened lanes and five SRAM macros
include = ["signoff/astc_encoder.limits.toml", "signoff/astc_encoder.bumps.toml"]
design = "designs/astc_encoder.json"
patience = 4

# flow variants whose results are judged (signoff run ... -D variant=NAME
# -D lane_variant=NAME)
[vars]
variant = "base"
lane_variant = "base"

[files]
synth = "build/flow/results/asap7/astc_encoder/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/astc_encoder/$variant/6_final.odb"
gds = "build/flow/results/asap7/astc_encoder/$variant/6_final.gds"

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

# The lane's views come from its own routed run of the same variant, one
# Liberty view for each corner (flow/scripts/write_views.tcl).
[[macro]]
name = "astc_lane"
lef = "build/flow/results/asap7/astc_lane/$lane_variant/abstract/astc_lane.lef"
gds = "build/flow/results/asap7/astc_lane/$lane_variant/6_final.gds"
lib = { slow = "build/flow/results/asap7/astc_lane/$lane_variant/astc_lane_slow.lib", typical = "build/flow/results/asap7/astc_lane/$lane_variant/astc_lane_typ.lib", fast = "build/flow/results/asap7/astc_lane/$lane_variant/astc_lane_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the outside reset is asserted asynchronously and released through the two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0, "astc_lane/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis, and each lane's scan inputs, tied low in the RTL, are joined to the end of their spine segment"

# coverage
[[coverage.exclude]]
module = "probe"
text = ["seed_table", "template_row"]
reason = "the probe calls the table functions only from its rank count at elaboration, so no simulation enters them, and the writer's own calls are covered"

[[coverage.exclude]]
module = "probe_seed_score"
text = ["seed_table", "template_row"]
reason = "the seed patterns are built from the seed table at elaboration and template_row is not called here"

[[coverage.exclude]]
module = "probe_writer"
text = ["default: template_row"]
reason = "configuration beats with a reserved footprint code are dropped at the resolve port, so the writer never sees a code above 4"

[[coverage.exclude]]
module = "lane_color"
text = ["5'b1_0001"]
reason = "no template row has color range 4 with either endpoint mode, so no lane at the top quantizes to 6 levels; the lane testbench covers it"

[[coverage.exclude]]
module = "lane_error"
text = ["{3'd4, 3'd2}", "{3'd5, 3'd2}"]
reason = "no template row has a weight grid two points wide or high; the lane testbench covers these"

[[coverage.exclude]]
module = "lane_modes"
text = ["default: weight_shape", "5'b000_10", "5'b000_11", "5'b001_10", "5'b001_11", "5'b010_11"]
reason = "the probe writes only template rows, which use none of these grid codes for their footprints and no weight range above 11; the lane testbench covers them"

[[coverage.exclude]]
module = "packer_block_mode"
text = ["5'b000_11", "5'b001_10", "5'b001_11", "5'b010_11", "default: {grid_width"]
reason = "the packer sees only template rows, which use none of these grid codes, and footprint codes above 4 are dropped at the resolve port"

[[coverage.exclude]]
module = "packer"
text = ["5'd0: range_shape"]
reason = "no template row has 2 levels for its weights or its colors"

[[coverage.exclude]]
module = "select"
text = ["end else if (round_is_first) begin", "clear ? 32'd0 :"]
reason = "the probe writes only legal descriptors and a tile's first round compares against all ones, so the first round always has a result and every tile has a winner"

[[coverage.exclude]]
module = "sequencer"
text = ["if (header_grant)"]
reason = "the header read is for the tile after the one streaming, which is always in the other tile bank, so a stream read never holds it off"
