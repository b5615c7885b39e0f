# Where an ECO round's extracted hold differs from the round before: on one
# database (GAP_DATABASE, in RESULTS_DIR, with GAP_SPEF) at one corner
# (CORNERS, one name), the constraints are read as the ECO reads them, and
# for each endpoint named in GAP_ENDPOINTS (a file, one pin a line; written
# from the worst GAP_COUNT hold endpoints when it does not exist) one line
# gives the hold slack, the launch and capture clock arrivals and the data
# arrival. Run on two rounds' databases with the same endpoint file, the
# lines show whether the clock or the data moved.
# A diagnostic run; it writes nothing back but the endpoint file.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(GAP_DATABASE) 6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
if {[llength $::env(CORNERS)] != 1} {
    error "one corner expected, CORNERS is $::env(CORNERS)"
}
read_spef -corner $::env(CORNERS) $::env(GAP_SPEF)
set ::clock_tree_built 1
array unset ::clock_arrival::chosen
read_sdc $::env(FLOW_SDC_FILE)

set list_file $::env(GAP_ENDPOINTS)
if {![file exists $list_file]} {
    set out [open $list_file w]
    foreach path [find_timing_paths -path_delay min -group_path_count $::env(GAP_COUNT) \
            -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {![$pin is_top_level_port]} {
            puts $out [get_full_name $pin]
        }
    }
    close $out
}
set in [open $list_file r]
set names [split [string trim [read $in]] "\n"]
close $in
if {[llength $names] == 0} {
    error "no endpoint in $list_file"
}
puts "endpoint slack launch_clock capture_clock data_arrival startpoint"
foreach name $names {
    set pin [get_pins $name]
    set path [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
        error "no hold path to $name"
    }
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set start_name [get_full_name $start]
    set launch 0.0
    set clock_pins [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock"]
    if {[llength $clock_pins] > 0} {
        set launch [get_property [lindex $clock_pins 0] arrival_min_rise]
    }
    set capture_pins [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
    set capture [get_property [lindex $capture_pins 0] arrival_min_rise]
    set data [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    puts [format "%s %.2f %s %s %.2f %s" $name $slack $launch $capture $data $start_name]
}
