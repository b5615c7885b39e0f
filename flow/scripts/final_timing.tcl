# Final timing of one mode at one corner, read as sign-off reads it
#
# One session a mode and corner: the routed database, its extraction, and
# the committed constraints of that mode read after the parasitics, so
# that the port budgets count from the register nearest this corner's mean
# clock arrival. Run with CORNERS set to one corner and TIMING_MODE to func
# or shift. scan_en is held as sign-off holds it, not left free as in the
# repair steps.
#
# The final-stage ECO runs the same session on each round's database and
# extraction, named by TIMING_DATABASE, TIMING_SPEF and TIMING_REPORT, and
# with TIMING_SHORT_FILE also lists every endpoint whose hold slack lies
# under TIMING_SHORT_MARGIN ps, one "name slack" line each.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
proc timing_file {name default} {
    if {[env_var_exists_and_non_empty $name]} {
        return $::env($name)
    }
    return $default
}
read_db [timing_file TIMING_DATABASE $::env(RESULTS_DIR)/6_final.odb]

set corner $::env(CORNERS)
set mode $::env(TIMING_MODE)
if {[llength $corner] != 1} {
    error "final timing takes one corner, not '$corner'"
}
regsub {\.func\.sdc$} $::env(SDC_FILE) ".$mode.sdc" sdc
if {![file exists $sdc]} {
    error "final timing: no constraints $sdc for mode $mode"
}

read_spef [timing_file TIMING_SPEF $::env(RESULTS_DIR)/6_final.spef]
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

set report [open [timing_file TIMING_REPORT $::env(REPORTS_DIR)/6_timing_${mode}_${corner}.rpt] w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report

if {[env_var_exists_and_non_empty TIMING_SHORT_FILE]} {
    set short [open $::env(TIMING_SHORT_FILE) w]
    set count 0
    # An empty path list stops this OpenSTA, so paths are asked for only
    # when some endpoint is short.
    lassign [worst_path min] worst
    if {$worst < $::env(TIMING_SHORT_MARGIN)} {
        foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $::env(TIMING_SHORT_MARGIN)] {
            puts $short [format "%s %.3f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
            incr count
        }
    }
    close $short
    puts "final timing $mode $corner: $count endpoints under $::env(TIMING_SHORT_MARGIN) ps of hold slack"
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 2
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 2
report_checks -path_delay max -format full_clock_expanded -digits 2
report_checks -path_delay min -format full_clock_expanded -digits 2
