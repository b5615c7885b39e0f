# Resolve port and clock on the west edge, block port on the east, all
# within the spine. Each lane pair's scan chains leave on the nearer edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_height 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "astc_lane"} {
        set lane_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    }
}
# The pins keep 2 um clear of the lane rows.
set core [$block getCoreArea]
set spine_bottom [format %.3f [expr {double([$core yMin]) / $dbu + $lane_height + 2}]]
set spine_top [format %.3f [expr {double([$core yMax]) / $dbu - $lane_height - 2}]]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

proc port_names {block pattern} {
    set names {}
    foreach port [$block getBTerms] {
        if {[string match $pattern [$port getName]]} {
            lappend names [$port getName]
        }
    }
    return $names
}

# The clock enters on the spine's centre line.
set_io_pin_constraint -pin_names clk -region [format "left:%.3f-%.3f" [expr {$spine_middle - 1}] [expr {$spine_middle + 1}]]

set west [concat [port_names $block rsv_*] rst_n scan_en]
set east [port_names $block blk_*]
set chains [llength [port_names $block scan_in*]]
for {set k 0} {$k < $chains} {incr k} {
    if {$k < $chains / 2} {
        lappend west "scan_in\[$k\]" "scan_out\[$k\]"
    } else {
        lappend east "scan_in\[$k\]" "scan_out\[$k\]"
    }
}
set_io_pin_constraint -pin_names $west -region "left:$spine_bottom-$spine_top"
set_io_pin_constraint -pin_names $east -region "right:$spine_bottom-$spine_top"
