# The ECO's setup reading after threshold swaps, on a final database:
# the parasitics and constraints are read as the ECO reads them, hold swaps
# are made for slew towards SWAP_SLEW_TARGET (ps), where it is given, then
# for hold towards SWAP_HOLD_MARGIN (ps), and the worst setup path is
# reported before and after, with the parasitics that each net of the
# swapped cells still carries. A diagnostic run; it writes nothing back.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(FLOW_DIR)/scripts/eco_vt_swap.tcl

proc reading {label} {
    puts "$label: setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}
reading "before the swaps"
report_checks -path_delay max -format end -group_path_count 3 -digits 2
if {[info exists ::env(SWAP_SLEW_TARGET)]} {
    puts "drivers left over $::env(SWAP_SLEW_TARGET) ps: [llength [vt_slew_repair $::env(SWAP_SLEW_TARGET) 3 24]]"
    reading "after the slew swaps"
    # where the worst setup slack lies
    report_worst_slack -max -digits 2
    report_checks -path_delay max -slack_max -100 -group_path_count 3 -format full_clock_expanded -fields {cap slew} -digits 2
    report_checks -path_delay max -unconstrained -slack_max -100 -group_path_count 3 -format end -digits 2
    foreach path [find_timing_paths -path_delay max -slack_max -100 -group_path_count 5] {
        puts "path ending at [get_full_name [get_property $path endpoint]]: slack [get_property $path slack]"
    }
    reading "after the slew swaps, once paths were reported"
}
set swaps [vt_swap_repair hold $::env(SWAP_HOLD_MARGIN) 3 24 1 2]
puts "hold swaps: $swaps"
reading "after the swaps"
report_checks -path_delay max -format end -group_path_count 5 -digits 2
report_checks -path_delay max -format full_clock_expanded -fields {cap slew} -digits 2
report_parasitic_annotation
