# Resolve port on the west edge and block port on the east, within the
# spine, and the clock on the north edge. Each lane pair's scan chains leave
# on the nearer edge.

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

# The clock enters on the north edge at the channel between the two middle
# lane columns, the point from which every column is nearest.
set lane_width 0
set lanes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "astc_lane"} {
        set lane_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        incr lanes
    }
}
set columns [expr {$lanes / 2}]
set channel $::env(LANE_CHANNEL)
set channel_middle [expr {double([$core xMin]) / $dbu + ($columns / 2) * ($lane_width + $channel) - $channel / 2.0}]
set_io_pin_constraint -pin_names clk -region [format "top:%.3f-%.3f" [expr {$channel_middle - 0.5}] [expr {$channel_middle + 0.5}]]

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
