# Lanes in two rows with their pins facing the spine, SRAMs upright in the
# spine along the data flow from west to east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc macros_of {block master pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# lanes: lane 2j in the north row (R0), lane 2j+1 in the south row (MX),
# both in column j beside spine stage j
set lanes {}
foreach inst [macros_of $block astc_lane *] {
    regexp {(\d+)\D*$} [$inst getName] -> index
    lappend lanes [list [scan $index %d] $inst]
}
set lanes [lsort -integer -index 0 $lanes]
lassign [size_of [lindex $lanes 0 1]] lane_width lane_height
set channel $::env(LANE_CHANNEL)
foreach lane $lanes {
    lassign $lane index inst
    set x [expr {$core_left + ($index / 2) * ($lane_width + $channel)}]
    if {$index % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list $x [expr {$core_top - $lane_height}]] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation MX
    }
}

# Channels between neighbours in a row carry only wires, so they get hard
# placement blockages.
foreach row {0 1} {
    set boxes {}
    foreach lane $lanes {
        if {[lindex $lane 0] % 2 == $row} {
            lappend boxes [[lindex $lane 1] getBBox]
        }
    }
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
        create_blockage -region [list \
            [expr {double([$left xMax]) / $dbu}] [expr {double([$left yMin]) / $dbu}] \
            [expr {double([$right xMin]) / $dbu}] [expr {double([$left yMax]) / $dbu}]]
    }
}

# The spine lies between the rows, and an upright SRAM sits at its middle.
set spine_bottom [expr {$core_bottom + $lane_height}]
set spine_top [expr {$core_top - $lane_height}]
set tile_banks [macros_of $block fakeram_256x128 *tile_buffer*]
set fifo [macros_of $block fakeram_256x128 *out_fifo*]
set shortlist [macros_of $block fakeram7_256x32 *]
if {[llength $tile_banks] != 2 || [llength $fifo] != 1 || [llength $shortlist] != 2} {
    error "expected two tile banks, one output FIFO and two shortlist banks"
}
lassign [size_of [lindex $tile_banks 0]] wide_width wide_height
lassign [size_of [lindex $shortlist 0]] narrow_width narrow_height
set sram_bottom [expr {($spine_bottom + $spine_top - $wide_height) / 2}]

# Tile banks face a shared logic column, bank 0 mirrored so that its pins
# (on the west edge of the macro) look east. The 12 um ahead of bank 0 hold
# the resolve port.
set x [expr {$core_left + 12}]
place_macro -macro_name [[lindex $tile_banks 0] getName] -location [list $x $sram_bottom] -orientation MY
set x [expr {$x + $wide_width + 16}]
place_macro -macro_name [[lindex $tile_banks 1] getName] -location [list $x $sram_bottom] -orientation R0

# The probe sits east of the tile banks, with its two shortlist banks
# stacked and their pins facing it. The banks stand 1 um apart, because
# abutted, the lowest pin of the upper bank lies 48 nm from the lower
# bank's M4 obstruction and its wire breaks the spacing rule.
set x [expr {$x + $wide_width + 30}]
set bank_gap 1.08
set shortlist_bottom [expr {$sram_bottom - $bank_gap / 2}]
place_macro -macro_name [[lindex $shortlist 0] getName] -location [list $x $shortlist_bottom] -orientation R0
place_macro -macro_name [[lindex $shortlist 1] getName] -location [list $x [expr {$shortlist_bottom + $narrow_height + $bank_gap}]] -orientation R0

# The output FIFO closes the spine at the east end, its pins facing the
# packer. The last 10 um hold the block port's output buffer.
set x [expr {$core_right - 10 - $wide_width}]
place_macro -macro_name [[lindex $fifo 0] getName] -location [list $x $sram_bottom] -orientation R0
