# The clock pins with the largest slew on a database after global route,
# at one corner (CORNERS, one name), on the global router's parasitics: the
# SLEW_COUNT worst register and SRAM clock pins with their slew and net.
# A diagnostic run; it writes nothing back.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SLEW_DATABASE) $::env(SLEW_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {[llength $::env(CORNERS)] != 1} {
    error "one corner expected, CORNERS is $::env(CORNERS)"
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -global_routing

set slews {}
foreach pin [all_registers -clock_pins] {
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
foreach inst [get_cells -filter "ref_name =~ fakeram*"] {
    set pin [get_pins -of_objects $inst -filter "name == clk"]
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
if {[llength $slews] == 0} {
    error "no clock pin found"
}
set slews [lsort -real -decreasing -index 0 $slews]
puts "clock pins: [llength $slews]"
foreach entry [lrange $slews 0 [expr {$::env(SLEW_COUNT) - 1}]] {
    lassign $entry slew name
    set net [get_nets -of_objects [get_pins $name]]
    puts [format "%.2f %s %s" $slew $name [get_full_name $net]]
}
