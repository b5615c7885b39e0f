# Final timing of one mode at one corner, read as sign-off reads it
#
# One session a mode and corner: the routed database, its extraction, and
# the committed constraints of that mode read after the parasitics, so
# that the port budgets count from the register nearest this corner's mean
# clock arrival. Run with CORNERS set to one corner and TIMING_MODE to func
# or shift. scan_en is held as sign-off holds it, not left free as in the
# repair steps.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set corner $::env(CORNERS)
set mode $::env(TIMING_MODE)
if {[llength $corner] != 1} {
    error "final timing takes one corner, not '$corner'"
}
regsub {\.func\.sdc$} $::env(SDC_FILE) ".$mode.sdc" sdc
if {![file exists $sdc]} {
    error "final timing: no constraints $sdc for mode $mode"
}

read_spef $::env(RESULTS_DIR)/6_final.spef
unset -nocomplain ::env(SCAN_ENABLE_FREE) ::env(TIMING_VIEWS)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# worst path of a check, as {slack endpoint}
proc worst_path {delay args} {
    set worst {1e9 none}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$slack ne "" && $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

set lines {}
foreach {check delay} {setup max hold min} {
    lassign [worst_path $delay] slack endpoint
    lappend lines [format "final timing %s %s %s: %.2f ps at %s" $mode $corner $check $slack $endpoint]
}

# Ports with a narrow window (the resolve port at the top)
if {[env_var_exists_and_non_empty TIMING_WINDOW_PORTS]} {
    set ports [get_ports $::env(TIMING_WINDOW_PORTS)]
    foreach {check delay} {setup max hold min} {
        lassign [worst_path $delay -from $ports] slack endpoint
        lappend lines [format "final timing %s %s %s from %s: %.2f ps at %s" $mode $corner $check \
            $::env(TIMING_WINDOW_PORTS) $slack $endpoint]
    }
}

set report [open $::env(REPORTS_DIR)/6_timing_${mode}_${corner}.rpt w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 2
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 2
report_checks -path_delay max -format full_clock_expanded -digits 2
report_checks -path_delay min -format full_clock_expanded -digits 2
