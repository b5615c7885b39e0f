# Timing repair after the tree. Port budgets count from the tree's mean
# arrival, so the constraints are read again once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# The padding moves the mean arrival, so the constraints are read again
# after it: the port budgets count from the register nearest the mean.
if {[info exists ::env(PORT_CLOCK_BALANCE)] && $::env(PORT_CLOCK_BALANCE)} {
    source $::env(FLOW_DIR)/scripts/port_clock_balance.tcl
    estimate_parasitics -placement
    read_sdc $::env(FLOW_SDC_FILE)
}
# Scan chains in the order of the tree's leaves, before hold repair
# (flow/scripts/scan_reorder.tcl)
if {[info exists ::env(SCAN_REORDER)] && $::env(SCAN_REORDER)} {
    source $::env(FLOW_DIR)/scripts/scan_reorder.tcl
    estimate_parasitics -placement
}

repair_timing_helper
if {[info exists ::env(HOLD_WINDOW_REPAIR)] && $::env(HOLD_WINDOW_REPAIR)} {
    source $::env(FLOW_DIR)/scripts/hold_window.tcl
    hold_window_repair $::env(HOLD_SLACK_MARGIN) 30 4 {estimate_parasitics -placement}
}
detailed_placement
check_placement -verbose
