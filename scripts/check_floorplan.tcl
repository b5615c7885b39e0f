# Floorplan and scan targets of a placed level, held against the flow's own settings

# settings
proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "setting $name is missing"
    }
    return [string trim $::env($name)]
}

proc number {name} {
    set value [setting $name]
    if {![string is double -strict $value]} {
        error "setting $name is not a number: $value"
    }
    return $value
}

set design [setting DESIGN_NAME]
if {$design eq "astc_lane"} {
    set top_layer M6
    set supply_layer M6
} elseif {$design eq "astc_encoder"} {
    set top_layer M7
    set supply_layer M9
} else {
    error "no floorplan targets for $design"
}
set results [setting RESULTS_DIR]
set placed_file 3_place.odb
if {[info exists ::env(CHECK_DB)]} {
    set placed_file [setting CHECK_DB]
}
set max_slvt_share 0.25

read_db [file join $results $placed_file]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set failures 0
proc judge {ok item text} {
    if {$ok} {
        puts "PASS $item: $text"
    } else {
        puts "FAIL $item: $text"
        incr ::failures
    }
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# A box against {x_min y_min x_max y_max}
proc overlaps {box area} {
    lassign $area x_min y_min x_max y_max
    return [expr {[$box xMin] < $x_max && $x_min < [$box xMax] && [$box yMin] < $y_max && $y_min < [$box yMax]}]
}

# Standard cells that carry logic, without taps and fill
proc logic_cell {inst} {
    set type [[$inst getMaster] getType]
    return [expr {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}}]
}

proc cell_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        if {[logic_cell $inst]} {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    return $area
}

# routing layers
set max_layer [setting MAX_ROUTING_LAYER]
judge [expr {$max_layer eq $top_layer}] routing_layers "MAX_ROUTING_LAYER $max_layer, target $top_layer"
set max_routing [$block getMaxRoutingLayer]
if {$max_routing > 0} {
    set name [[[[ord::get_db] getTech] findRoutingLayer $max_routing] getName]
    judge [expr {$name eq $top_layer}] routing_layers "database routes up to $name"
} else {
    judge 0 routing_layers "database sets no top routing layer"
}
set supply_pins {}
foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            dict set supply_pins [[$box getTechLayer] getName] 1
        }
    }
}
judge [expr {[dict keys $supply_pins] eq [list $supply_layer]}] supply_pins "supply pins on [dict keys $supply_pins], target $supply_layer"

# threshold voltage mix
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    if {![logic_cell $inst]} continue
    incr cells
    if {[string match *_SL [[$inst getMaster] getName]]} {
        incr slvt
    }
}
set share [expr {$cells ? double($slvt) / $cells : 1.0}]
judge [expr {$cells > 0 && $share <= $max_slvt_share}] slvt_share [format "%d of %d cells, %.1f%%, at most %.0f%%" $slvt $cells [expr {100 * $share}] [expr {100 * $max_slvt_share}]]

# utilization and outline, over the core less macros and hard blockages
set free_area [expr {double([$core dx]) * [$core dy]}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set free_area [expr {$free_area - double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        set free_area [expr {$free_area - double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    }
}
judge 1 utilization [format "placed %.1f%% of %.0f um2 free in a %.3f x %.3f um core" \
    [expr {100 * [cell_area $block] / $free_area}] [expr {$free_area / $dbu / $dbu}] [um [$core dx]] [um [$core dy]]]
if {$design eq "astc_lane"} {
    set target [number LANE_UTILIZATION]
    set floorplan [odb::dbDatabase_create]
    odb::read_db $floorplan [file join $results 2_1_floorplan.odb]
    set start_block [[$floorplan getChip] getBlock]
    set start_core [$start_block getCoreArea]
    set start [expr {100 * [cell_area $start_block] / ([$start_core dx] * double([$start_core dy]))}]
    judge [expr {abs($start - $target) <= 1.0}] utilization [format "starting %.1f%% of the scan-inserted cells, target %.0f%%" $start $target]
    set aspect [expr {double([$die dy]) / [$die dx]}]
    judge [expr {abs($aspect * 1.5 - 1.0) <= 0.01}] outline [format "die %.3f x %.3f um, height to width %.4f, target 2:3" [um [$die dx]] [um [$die dy]] $aspect]
}

# pin sides
set sides {}
set unplaced {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced $name
        continue
    }
    set box [$port getBBox]
    if {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } else {
        set side inside
    }
    # the pin's extent along its own edge
    if {$side in {north south}} {
        dict set sides $name [list $side [um [$box xMin]] [um [$box xMax]]]
    } else {
        dict set sides $name [list $side [um [$box yMin]] [um [$box yMax]]]
    }
}
judge [expr {[llength $unplaced] == 0}] pins "[llength $unplaced] signal pins unplaced"

proc pins_on {sides pattern wanted {bottom ""} {top ""}} {
    set names {}
    set wrong {}
    dict for {name place} $sides {
        if {![string match $pattern $name]} continue
        lappend names $name
        lassign $place side low high
        if {$side ni $wanted || ($bottom ne "" && ($low < $bottom || $high > $top))} {
            lappend wrong $name
        }
    }
    judge [expr {[llength $names] > 0 && [llength $wrong] == 0}] pins \
        "$pattern: [llength $names] pins, [llength $wrong] off the [join $wanted { or }] edge[expr {$bottom ne "" ? " from $bottom to $top um" : ""}] [lrange $wrong 0 4]"
}

# scan flops, other sequential cells and the scan enable
set scan_flops {}
set synchronizer {}
set other_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set scan_flops $inst 0
    } elseif {[string match DFFASRHQN* $master]} {
        lappend synchronizer [$inst getName]
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        lappend other_flops [$inst getName]
    }
}
judge [expr {[dict size $scan_flops] > 0 && [llength $other_flops] == 0 && [llength $synchronizer] <= 2}] scan_flops \
    "[dict size $scan_flops] scan flops, [llength $synchronizer] synchronizer flops off the chains, [llength $other_flops] others [lrange $other_flops 0 4]"

proc buffer_like {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Scan loads reached from a net through buffers and inverters
proc scan_loads {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[[$inst getMaster] getName] eq "astc_lane" && [string match scan_in* $pin]} {
            lappend found [list lane $inst $pin]
        } elseif {[buffer_like $inst]} {
            lappend found {*}[scan_loads [output_of $inst]]
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
            lappend found [list port [$port getName]]
        }
    }
    return $found
}

proc port_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} {
        error "port $name not found"
    }
    return [$port getNet]
}

# Follow one chain from a net, returning its flop count and what it ends on
proc follow {net} {
    upvar #0 scan_flops scan_flops
    set count 0
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            return [list $count "fork or dead end ([llength $loads] scan loads)"]
        }
        set load [lindex $loads 0]
        if {[lindex $load 0] ne "flop"} {
            return [list $count $load]
        }
        set inst [lindex $load 1]
        if {[dict get $scan_flops $inst]} {
            return [list $count "loop at [$inst getName]"]
        }
        dict set scan_flops $inst 1
        incr count
        set net [[$inst findITerm QN] getNet]
    }
}

set enable_loads 0
set pending [list [port_net scan_en]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SE"} {
            incr enable_loads
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend pending [output_of $inst]
        }
    }
}
judge [expr {$enable_loads == [dict size $scan_flops]}] scan_enable "scan_en reaches $enable_loads of [dict size $scan_flops] scan enables without inversion"

if {$design eq "astc_lane"} {
    pins_on $sides * south

    set lengths {}
    set chains_ok 1
    foreach chain {0 1} {
        lassign [follow [port_net "scan_in\[$chain\]"]] count end
        lappend lengths $count
        if {$end ne [list port "scan_out\[$chain\]"]} {
            set chains_ok 0
            puts "  chain $chain ends on $end"
        }
    }
    set covered [llength [lsearch -all [dict values $scan_flops] 1]]
    set balanced [expr {abs([lindex $lengths 0] - [lindex $lengths 1]) <= 1}]
    judge [expr {$chains_ok && $balanced && $covered == [dict size $scan_flops]}] chains \
        "2 chains of $lengths flops from scan_in to scan_out, $covered of [dict size $scan_flops] flops on them"
} else {
    # lanes
    set lanes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "astc_lane"} {
            regexp {(\d+)\D*$} [$inst getName] -> index
            lappend lanes [list [scan $index %d] $inst]
        }
    }
    set lanes [lsort -integer -index 0 $lanes]
    set lane_count [llength $lanes]
    set lane_height [um [[[lindex $lanes 0 1] getMaster] getHeight]]
    set spine_bottom [expr {[um [$core yMin]] + $lane_height}]
    set spine_top [expr {[um [$core yMax]] - $lane_height}]

    # lanes face the spine: north row R0 on the core's top edge, south row MX on its bottom edge
    set rows {north {} south {}}
    set wrong {}
    foreach lane $lanes {
        set inst [lindex $lane 1]
        set box [$inst getBBox]
        set orient [$inst getOrient]
        if {$orient eq "R0" && [$box yMax] == [$core yMax]} {
            dict lappend rows north $inst
        } elseif {$orient eq "MX" && [$box yMin] == [$core yMin]} {
            dict lappend rows south $inst
        } else {
            lappend wrong "[$inst getName] $orient"
        }
    }
    judge [expr {$lane_count > 0 && [llength $wrong] == 0 && [llength [dict get $rows north]] == $lane_count / 2}] macro_orientation \
        "$lane_count lanes, [llength [dict get $rows north]] north in R0 and [llength [dict get $rows south]] south in MX, pins facing the spine [lrange $wrong 0 3]"

    # channels: neighbours in a row at most 12 um apart, each gap under a hard blockage with no cell in it
    set hard {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend hard [$blockage getBBox]
        }
    }
    set widths {}
    set channel_faults {}
    foreach row {north south} {
        set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [lmap inst [dict get $rows $row] {$inst getBBox}]]
        foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
            set width [um [expr {[$right xMin] - [$left xMax]}]]
            lappend widths [format %.3f $width]
            set gap [list [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
            lassign $gap x_min y_min x_max y_max
            set covered 0
            foreach box $hard {
                if {[$box xMin] <= $x_min && [$box xMax] >= $x_max && [$box yMin] <= $y_min && [$box yMax] >= $y_max} {
                    set covered 1
                }
            }
            if {$width <= 0 || $width > 12 || !$covered} {
                lappend channel_faults [format "%.3f um at x %.3f%s" $width [um [$left xMax]] [expr {$covered ? "" : " unblocked"}]]
            }
            foreach inst [$block getInsts] {
                if {![[$inst getMaster] isBlock] && [overlaps [$inst getBBox] $gap]} {
                    lappend channel_faults "[$inst getName] in the channel at x [um [$left xMax]]"
                }
            }
        }
    }
    judge [expr {[llength $widths] > 0 && [llength $channel_faults] == 0}] keepouts \
        "[llength $widths] channels of [lsort -unique $widths] um, at most 12, each under a hard blockage [lrange $channel_faults 0 3]"

    # SRAMs upright in the spine, the tile banks facing each other
    set srams {}
    set wrong {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match fakeram* $master]} continue
        set box [$inst getBBox]
        lappend srams $inst
        if {[$inst getOrient] ni {R0 MY} || [um [$box yMin]] < $spine_bottom || [um [$box yMax]] > $spine_top} {
            lappend wrong "[$inst getName] [$inst getOrient]"
        }
    }
    set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
        [lmap inst $srams {expr {[string match *tile_buffer* [$inst getName]] ? $inst : [continue]}}]]
    set facing [expr {[llength $banks] == 2 && [[lindex $banks 0] getOrient] eq "MY" && [[lindex $banks 1] getOrient] eq "R0"}]
    judge [expr {[llength $srams] == 5 && [llength $wrong] == 0 && $facing}] macro_orientation \
        "[llength $srams] SRAMs upright in the spine, tile banks facing each other: [expr {$facing ? "yes" : "no"}] [lrange $wrong 0 3]"

    # ports
    pins_on $sides rsv_* west $spine_bottom $spine_top
    set north_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [lmap inst [dict get $rows north] {$inst getBBox}]]
    set middle [expr {[llength $north_boxes] / 2}]
    pins_on $sides clk north [um [[lindex $north_boxes [expr {$middle - 1}]] xMax]] [um [[lindex $north_boxes $middle] xMin]]
    pins_on $sides rst_n west $spine_bottom $spine_top
    pins_on $sides blk_* east $spine_bottom $spine_top
    pins_on $sides scan_* {west east} $spine_bottom $spine_top

    # chain k: its spine flops, then lane k/2 from scan_in[k%2] to scan_out[k%2], then one flop and scan_out[k]
    set chain_faults {}
    set lengths {}
    for {set k 0} {$k < 2 * $lane_count} {incr k} {
        lassign [follow [port_net "scan_in\[$k\]"]] count end
        lappend lengths $count
        set lane [lindex $lanes [expr {$k / 2} ] 1]
        set lane_pin "scan_in\[[expr {$k % 2}]\]"
        if {$end ne [list lane $lane $lane_pin]} {
            lappend chain_faults "chain $k ends on $end"
            continue
        }
        lassign [follow [[$lane findITerm "scan_out\[[expr {$k % 2}]\]"] getNet]] tail end
        if {$tail != 1 || $end ne [list port "scan_out\[$k\]"]} {
            lappend chain_faults "chain $k leaves [$lane getName] through $tail flops to $end"
        }
    }
    set covered [llength [lsearch -all [dict values $scan_flops] 1]]
    judge [expr {[llength $chain_faults] == 0 && $covered == [dict size $scan_flops]}] chains \
        "[expr {2 * $lane_count}] chains, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] spine flops each, $covered of [dict size $scan_flops] flops on them [lrange $chain_faults 0 3]"
}

if {$failures} {
    error "$failures floorplan targets missed"
}
puts "Floorplan targets met"
