# Timing view and abstract of a hardened level, for the one corner in CORNERS
#
# Each corner gets a session of its own: with several loaded, the fast view
# takes the slow corner's clock-to-output and hides hold misses at the top.
# The constraints are read again with TIMING_VIEWS set, which leaves the
# clock port without a driving cell, so that no driver delay counts into the
# arcs.

source $::env(SCRIPTS_DIR)/load.tcl

if {[llength $::env(CORNERS)] != 1} {
    error "write_views.tcl takes one corner, not: $::env(CORNERS)"
}
set view_corner $::env(CORNERS)
set stem $::env(VIEW_SOURCE)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stem.odb

set ::env(TIMING_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)

set spef $::env(RESULTS_DIR)/$stem.spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    puts "No $stem.spef: parasitics estimated from placement"
    estimate_parasitics -placement
}

# A placed database has no tree yet, so its clock stays ideal.
if {![string match {[123]_*} $stem]} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
report_clock_properties

write_timing_model -scene $view_corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
