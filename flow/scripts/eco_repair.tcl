# Timing ECO on the routed database
#
# The extracted parasitics of the final database drive a setup repair by
# sizing and threshold swaps, then a hold repair. Only the nets of cells
# that changed lose their wires, and the router fills those in again. The
# result is written as 6_1_fill.odb, from which the final report and the
# GDS are made again (make do-6_report do-gds).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_dont_use $::env(DONT_USE_CELLS)

report_worst_slack -max
report_worst_slack -min
report_tns

# cells and their connections before the repair
set block [ord::get_db_block]
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental

# Sizing, pin swaps and threshold swaps only, so that no net is split. The
# registers keep their masters: a larger flop where a small one was routed
# left its scan enable pin without an access point (DRT-1231).
set_dont_touch [get_cells -of_objects [all_registers -clock_pins]]
repair_timing -setup -setup_margin 3 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 3 -verbose
unset_dont_touch [get_cells -of_objects [all_registers -clock_pins]]

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# Nets whose cells changed or moved, or whose pins changed, are routed
# again, and so are the nets of every cell within 1 um of a changed cell: a
# new master next door can take a pin's only access point, and the router
# then stops (DRT-1231) on a net whose wires it was told to keep.
set changed {}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne [cell_state $inst]} {
        lappend changed $inst
    }
}
set reach [expr {[$block getDbUnitsPerMicron]}]
set near [dict create]
foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= $x0 && [$other_box xMin] <= $x1 && [$other_box yMax] >= $y0 && [$other_box yMin] <= $y1} {
            dict set near [$other getName] 1
        }
    }
}
puts "cells changed: [llength $changed], cells near them: [dict size $near]"

set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set again [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    if {!$again} {
        foreach iterm [$net getITerms] {
            if {[dict exists $near [[$iterm getInst] getName]]} {
                set again 1
                break
            }
        }
    }
    if {$again} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend touched $name
    }
}
puts "nets routed again: [llength $touched]"
global_route -end_incremental

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -verbose 1]
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
    lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
    lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
