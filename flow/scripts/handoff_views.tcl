# Hand-off views of a level from its final database, for the one corner in CORNERS

source $::env(SCRIPTS_DIR)/load.tcl

if {[llength $::env(CORNERS)] != 1} {
    error "handoff_views.tcl takes one corner, not: $::env(CORNERS)"
}
set view_corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
set out $::env(HANDOFF_DIR)/$design

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

switch $::env(HANDOFF_VIEWS) {
    timing {
        # The kit has one set of extraction rules and no scaling by corner,
        # so every corner's SPEF carries the same parasitics.
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef ${out}_$view_corner.spef

        # The model is written from the flow's constraints with TIMING_VIEWS
        # set, which leaves the clock port without a driving cell. Its delay
        # would otherwise count into every arc.
        set ::env(TIMING_VIEWS) 1
        set ::clock_tree_built 1
        read_sdc $::env(FLOW_SDC_FILE)
        read_spef ${out}_$view_corner.spef
        set_propagated_clock [all_clocks]
        set_clock_latency -source 0 [all_clocks]
        write_timing_model -scene $view_corner -library_name ${design}_$view_corner ${out}_$view_corner.lib
    }
    netlist {
        # A level that another was laid out against hands over that same
        # abstract, written once its pins were placed.
        set abstract $::env(RESULTS_DIR)/abstract/$design.lef
        if {[file exists $abstract]} {
            file copy -force $abstract $out.lef
        } else {
            write_abstract_lef -bloat_occupied_layers $out.lef
        }
        write_verilog -remove_cells [find_physical_only_masters] $out.v

        # Fill, tap and decap cells stay in for LVS
        write_verilog -include_pwr_gnd $out.pg.v
    }
    sdc {
        # The mode's constraints as sign-off reads them, with scan_en held by
        # case analysis and the clock port driven. The register that port
        # delays refer to is chosen on the slow corner's parasitics.
        set mode $::env(HANDOFF_MODE)
        unset -nocomplain ::env(SCAN_ENABLE_FREE) ::env(FLOW_MAX_FANOUT) ::env(TIMING_VIEWS)
        read_spef ${out}_$view_corner.spef
        set ::clock_tree_built 1
        read_sdc $::env(PROJECT_DIR)/constraints/$design.$mode.sdc
        write_sdc -no_timestamp $out.$mode.sdc
    }
}
