# Top outline from the lane abstract: two rows of N/2 lanes around the spine

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "astc_lane"} {
        lappend lanes $inst
    }
}
set lane_count [llength $lanes]
if {$lane_count == 0 || $lane_count % 2} {
    error "expected an even number of astc_lane instances, found $lane_count"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]

# Each row holds N/2 lanes with a channel between neighbours, and the spine
# is as tall as an upright 84 um SRAM with room for its pins' buffers. The
# extra micron absorbs place_macro's snapping of each lane onto the tracks.
set columns [expr {$lane_count / 2}]
set channel $::env(LANE_CHANNEL)
set margin $::env(TOP_CORE_MARGIN)
set core_width [expr {$columns * $lane_width + ($columns - 1) * $channel + 1.0}]
set core_height [expr {2 * $lane_height + $::env(SPINE_HEIGHT)}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Top outline: %d lanes of %.3f x %.3f um, die %s" $lane_count $lane_width $lane_height $::env(DIE_AREA)]
