# Lane outline from the synthesized netlist, with every flop counted as its scan twin

set block [ord::get_db_block]
set db [ord::get_db]

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# cell area after scan replacement
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set area [master_area [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]]
        incr flop_count
    }
    set cell_area [expr {$cell_area + $area}]
}

# Die of 2:3 height to width around a core at the starting utilization,
# from (w - 2m)(2w/3 - 2m) = core area. The core height is rounded to whole
# rows and the die width to whole placement sites.
set utilization [expr {$::env(LANE_UTILIZATION) / 100.0}]
set margin $::env(LANE_CORE_MARGIN)
set core_area [expr {$cell_area / $utilization}]
set width [expr {(10.0 * $margin + sqrt(4.0 * $margin * $margin + 24.0 * $core_area)) / 4.0}]
set core_height [expr {0.27 * round((2.0 * $width / 3.0 - 2.0 * $margin) / 0.27)}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {0.054 * round(1.5 * $die_height / 0.054)}]
set core_width [expr {$die_width - 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts "Lane outline: [llength [$block getInsts]] cells, $flop_count flops"
puts [format "Lane outline: scan cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $core_width $core_height $die_width $die_height \
    [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
