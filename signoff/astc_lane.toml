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

# Power on the workload's activity run: 15% under release 1.1's 10.43 mW
[[goal]]
figure = "power_mw"
max = 8.87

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

# Registers that synthesis removes
# The rtl check finds no partner for these and then fails everything they
# feed, so they are listed here and their fan-out is covered by its random
# runs instead.
[[retimed]]
registers = ["hold_block_width[2]", "hold_block_height[2]"]
reason = "bit 2 of the block width and height is 1 for every footprint (4 to 6 texels), so synthesis ties the flop and the held copy to 1, which they hold from the second cycle after power-up"

[[retimed]]
registers = ["u_weights.texel"]
reason = "not moved, but its next state reads hold_block_width[2] and hold_block_height[2], which synthesis ties to 1, so the proof finds a difference that lasts only while those flops hold their power-up value"

[[retimed]]
registers = [
    "p2_valid[10]", "p2_valid[11]",
    "u_modes.config_size_2[3]", "u_modes.config_size_3[3]",
    "u_partition.seed_a[0]", "u_partition.seed_a[1]",
    "u_partition.product_low[0]", "u_partition.product_low[1]", "u_partition.product_low[2]", "u_partition.product_low[3]",
    "u_partition.product_high[6]", "u_partition.product_high[7]", "u_partition.product_high[8]", "u_partition.product_high[9]",
    "u_partition.product_high[11]", "u_partition.product_high[23]",
    "u_partition.nibbles[15]", "u_partition.offset_a[0]", "u_partition.offset_b",
    "u_weights.divisor_3[0][1]", "u_weights.divisor_3[1][1]", "u_weights.channel_divisor_3[1]",
]
reason = "synthesis merges each with another flop of the same input, clock and enable, for example p2_valid[10] and [11] with the axis unit's project_issue and project_stage, config_size bit 3 with bit 2, seed_a and the low product bits with run_word, offset_b with the nibbles bits it copies, and bit 1 of each divisor triple with the flop that already takes the same span bit"

[[retimed]]
registers = [
    "u_axis.g_vector[0].vector_value[15]", "u_axis.g_vector[0].vector_value[32]", "u_axis.g_vector[0].vector_value[49]", "u_axis.g_vector[0].vector_value[67]",
    "u_axis.g_vector[1].vector_value[15]", "u_axis.g_vector[1].vector_value[32]", "u_axis.g_vector[1].vector_value[49]", "u_axis.g_vector[1].vector_value[67]",
    "u_axis.multiplicand[14]", "u_axis.multiplicand[47]", "u_axis.multiplicand[62]", "u_axis.multiplicand[95]",
    "u_axis.multiplicand[110]", "u_axis.multiplicand[143]", "u_axis.multiplicand[158]", "u_axis.multiplicand[191]",
    "u_axis.multiplier[19]", "u_axis.multiplier[23]", "u_axis.multiplier[48]", "u_axis.multiplier[49]",
    "u_axis.multiplier[50]", "u_axis.multiplier[51]", "u_axis.multiplier[56]", "u_axis.multiplier[57]",
    "u_axis.multiplier[58]", "u_axis.multiplier[59]", "u_axis.multiplier[64]", "u_axis.multiplier[65]",
    "u_axis.multiplier[66]", "u_axis.multiplier[67]", "u_axis.multiplier[71]", "u_axis.multiplier[72]",
    "u_axis.multiplier[73]", "u_axis.multiplier[74]", "u_axis.multiplier[75]", "u_axis.multiplier[80]",
    "u_axis.multiplier[81]", "u_axis.multiplier[82]", "u_axis.multiplier[83]", "u_axis.multiplier[87]",
    "u_axis.multiplier[88]", "u_axis.multiplier[89]", "u_axis.multiplier[90]", "u_axis.multiplier[91]",
    "u_axis.multiplier[115]", "u_axis.multiplier[119]", "u_axis.multiplier[163]", "u_axis.multiplier[167]",
]
reason = "sign and Booth-digit bits of the axis operands that synthesis finds constant or equal to another bit of the same word, so it drops them"

[[retimed]]
registers = ["mode_update[0]", "u_partition.hash_update[1]"]
reason = "the mode decode's and the partition hash's enables are delay lines of round_start, so synthesis merges bit 0 of mode_update with hash_update[0] and hash_update[1] with bit 1 of mode_update; what they feed, the two clock gates' enables, rests on the random runs"

[[retimed]]
registers = ["mode_update", "u_modes.*"]
reason = "not moved, but the mode decode's registers sit behind the gate whose enable reads mode_update[0], which synthesis merged with hash_update[0], so the proof takes that bit as free and finds a difference that lasts only until both flops have taken round_start once"

[[retimed]]
registers = [
    "u_weights.numerator_3[0]", "u_weights.remainder_4[0]", "u_weights.remainder_5[0]",
    "u_weights.channel_remainder_4[0]", "u_weights.channel_remainder_5[0]",
]
reason = "bit 0 of the weight quotient's numerator and remainders reaches no output, since every divisor is even, so synthesis removes it"
