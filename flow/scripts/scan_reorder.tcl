# Scan chains in the order of the clock tree's leaves, after the tree
#
# scan_stitch.tcl orders each chain by location before the tree exists, so
# the tree builder's leaves cut across it: on r20's lane tree, 4,586 of the
# 6,895 links from one flop to the next joined flops on different leaf nets,
# and 3,614 of those needed hold buffers (4,675 buffers), against 121 of the
# 2,309 links within one leaf (121 buffers). The scan shift path has no
# logic, so a link is only as long as the two flops' clock arrivals let it
# be.
#
# Each chain keeps its flops, its scan input's net and its scan output's
# path. Within a chain, the flops are grouped by the net that clocks them,
# the groups are taken in a serpentine through upright stripes by their
# centroids (an even count, so that both ends stay at the south edge beside
# the pins), and within a group each next flop is the nearest one not yet
# taken. With SCAN_REORDER_BY = stitch, the groups are taken instead in the
# order in which the location stitch first reaches them, so that each
# chain's ends stay where that stitch put them: r20's second top tree, in
# stripes from the south-west, began chain 12 far from scan_in[12], and that
# input then missed setup by 111 ps at global route. Buffers that only served the old scan links are removed. At the
# top, each chain's spine flops are taken so, up to its lane.

set block [ord::get_db_block]

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_plain_buffer {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match BUF* $name] || [string match HB* $name]}]
}

proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}

# Scan inputs of scan flops below a net, through plain buffers
proc scan_inputs_below {net} {
    set found {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        if {[is_scan_flop $inst]} {
            if {[[$pin getMTerm] getName] eq "SI"} {
                lappend found $pin
            }
        } elseif {[is_plain_buffer $inst]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                set found [concat $found [scan_inputs_below $output]]
            }
        }
    }
    return $found
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The chain's flops from a scan input port: {head_net flops tail_pin}. The
# head net drives the first flop's scan input. The tail pin is the load
# nearest the last flop on the path that serves the chain's end alone.
proc trace_chain {block index} {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan ports of chain $index not found"
    }
    set inputs [scan_inputs_below [$in_port getNet]]
    if {[llength $inputs] != 1} {
        error "scan_in\[$index\] reaches [llength $inputs] scan inputs"
    }
    set head_net [[lindex $inputs 0] getNet]
    set flops {}
    set seen [dict create]
    set pin [lindex $inputs 0]
    while {1} {
        set flop [$pin getInst]
        if {[dict exists $seen [$flop getName]]} {
            error "chain $index loops at [$flop getName]"
        }
        dict set seen [$flop getName] 1
        lappend flops $flop
        set output [[$flop findITerm QN] getNet]
        if {$output eq "NULL"} {
            error "chain $index ends at [$flop getName], whose QN is open"
        }
        set next [scan_inputs_below $output]
        if {[llength $next] == 0} break
        if {[llength $next] > 1} {
            error "[$flop getName] drives [llength $next] scan inputs"
        }
        set pin [lindex $next 0]
    }
    # The chain's part ends at its scan output port (a lane) or at a lane's
    # scan input (the top, whose chains run on through a lane). Back from
    # there to the last flop, while each buffer on the way drives that path
    # alone.
    set ends [chain_ends_below [[[lindex $flops end] findITerm QN] getNet]]
    if {[llength $ends] != 1} {
        error "chain $index: [llength $ends] scan outputs or lane scan inputs after [[lindex $flops end] getName]"
    }
    set tail [lindex $ends 0]
    set net [$tail getNet]
    set alone 1
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "chain $index: [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[$inst getName] eq [[lindex $flops end] getName]} break
        if {![is_plain_buffer $inst]} {
            error "chain $index ends through [[$inst getMaster] getName], not from its last flop"
        }
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        set input [$inst findITerm A]
        if {$loads != 1} {
            set alone 0
        }
        if {$alone} {
            set tail $input
        }
        set net [$input getNet]
    }
    return [list $head_net $flops $tail]
}

# Scan output ports and lanes' scan inputs below a net, through plain
# buffers
proc chain_ends_below {net} {
    set found {}
    foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} {
            lappend found $port
        }
    }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        if {[[$inst getMaster] isBlock]} {
            if {[string match scan_in* [[$pin getMTerm] getName]]} {
                lappend found $pin
            }
        } elseif {[is_plain_buffer $inst]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                set found [concat $found [chain_ends_below $output]]
            }
        }
    }
    return $found
}

# Nearest-neighbour walk through a group's flops from a point
proc nearest_walk {flops start} {
    set order {}
    lassign $start x y
    set left $flops
    while {[llength $left]} {
        set best -1
        set best_distance 0
        set i 0
        foreach inst $left {
            lassign [location $inst] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
            incr i
        }
        set inst [lindex $left $best]
        lappend order $inst
        set left [lreplace $left $best $best]
        lassign [location $inst] x y
    }
    return $order
}

proc leaf_order {block flops start stripes} {
    set groups [dict create]
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set centroids {}
    dict for {name members} $groups {
        set sx 0
        set sy 0
        foreach inst $members {
            lassign [location $inst] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set count [llength $members]
        lappend centroids [list [expr {$sx / $count}] [expr {$sy / $count}] $name]
    }
    set centroids [lsort -integer -index 0 [lsort -index 2 $centroids]]
    set total [llength $centroids]
    set order {}
    set upward 1
    set point $start
    for {set i 0} {$i < $stripes} {incr i} {
        set stripe [lrange $centroids [expr {$i * $total / $stripes}] [expr {($i + 1) * $total / $stripes - 1}]]
        if {$upward} {
            set stripe [lsort -integer -index 1 $stripe]
        } else {
            set stripe [lsort -integer -decreasing -index 1 $stripe]
        }
        foreach centroid $stripe {
            set walk [nearest_walk [dict get $groups [lindex $centroid 2]] $point]
            set order [concat $order $walk]
            set point [location [lindex $walk end]]
        }
        set upward [expr {!$upward}]
    }
    if {[llength $order] != [llength $flops]} {
        error "leaf order lost flops: [llength $order] of [llength $flops]"
    }
    return $order
}

# The leaves in the order in which the location stitch first reaches them,
# each walked from the point where the last one ended, and the old last
# flop's leaf last. The chain keeps its old first and last flops.
proc stitch_order {flops start} {
    set groups [dict create]
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set first_leaf [[[$first findITerm CLK] getNet] getName]
    set last_leaf [[[$last findITerm CLK] getNet] getName]
    set sequence {}
    foreach inst $flops {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {[lsearch -exact $sequence $leaf] < 0} {
            lappend sequence $leaf
        }
    }
    # The old last flop's leaf goes last, unless it is also the first's.
    if {$last_leaf ne $first_leaf} {
        set sequence [concat [lsearch -all -inline -not -exact $sequence $last_leaf] [list $last_leaf]]
    }
    set order [list $first]
    set point [location $first]
    foreach leaf $sequence {
        set members {}
        foreach inst [dict get $groups $leaf] {
            if {$inst ne $first && $inst ne $last} {
                lappend members $inst
            }
        }
        if {[llength $members]} {
            set walk [nearest_walk $members $point]
            set order [concat $order $walk]
            set point [location [lindex $walk end]]
        }
    }
    if {$last ne $first} {
        lappend order $last
    }
    if {[llength $order] != [llength $flops]} {
        error "stitch order lost flops: [llength $order] of [llength $flops]"
    }
    return $order
}

# Remove buffers whose output no longer reaches any load, and their inputs'
# buffers in turn
proc sweep_buffers {block names} {
    set removed 0
    while {[llength $names]} {
        set next {}
        foreach name [lsort -unique $names] {
            set net [$block findNet $name]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]]} continue
            set loads 0
            foreach pin [$net getITerms] {
                if {![$pin isOutputSignal]} {
                    incr loads
                }
            }
            if {$loads} continue
            set driver [net_driver $net]
            if {$driver eq ""} {
                odb::dbNet_destroy $net
                continue
            }
            set inst [$driver getInst]
            if {![is_plain_buffer $inst]} continue
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            if {$input ne "NULL"} {
                lappend next [$input getName]
            }
        }
        set names $next
    }
    return $removed
}

set dbu [$block getDbUnitsPerMicron]
set chain_index 0
set chains {}
while {[$block findBTerm "scan_in\[$chain_index\]"] ne "NULL"} {
    lappend chains [trace_chain $block $chain_index]
    incr chain_index
}
if {![llength $chains]} {
    error "no scan chains found"
}

# Links that joined flops on different leaves, before and after
proc cross_links {flops} {
    set count 0
    set previous ""
    foreach inst $flops {
        set net [[$inst findITerm CLK] getNet]
        if {$previous ne "" && $net ne $previous} {
            incr count
        }
        set previous $net
    }
    return $count
}

set old_nets {}
set index 0
foreach chain $chains {
    lassign $chain head_net flops tail
    set core_width [expr {[[$block getCoreArea] dx] / double($dbu)}]
    # Stripes of about 16 um per chain's half of the core, an even count
    set stripes [expr {max(2, 2 * round($core_width / [llength $chains] / 32.0))}]
    set head_driver [net_driver $head_net]
    if {$head_driver ne ""} {
        set start [location [$head_driver getInst]]
    } else {
        set start [location [lindex $flops 0]]
    }
    if {[info exists ::env(SCAN_REORDER_BY)] && $::env(SCAN_REORDER_BY) eq "stitch"} {
        set order [stitch_order $flops $start]
    } else {
        set order [leaf_order $block $flops $start $stripes]
    }
    set before [cross_links $flops]
    set net $head_net
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        set old [$scan_input getNet]
        if {$old ne "NULL" && [$old getName] ne [$net getName]} {
            $scan_input disconnect
            lappend old_nets [$old getName]
        }
        if {[$scan_input getNet] eq "NULL"} {
            $scan_input connect $net
        }
        set net [[$inst findITerm QN] getNet]
    }
    set old [$tail getNet]
    if {[$old getName] ne [$net getName]} {
        $tail disconnect
        $tail connect $net
        lappend old_nets [$old getName]
    }
    set leaves [llength [lsort -unique [lmap inst $order {[[$inst findITerm CLK] getNet] getName}]]]
    set ends [list [lindex $flops 0] [lindex $flops end] [lindex $order 0] [lindex $order end]]
    lassign [lmap inst $ends {location $inst}] old_first old_last new_first new_last
    puts [format "Scan chain %d: %d flops on %d leaves, links across leaves %d -> %d; first flop %.1f um from the old one, last %.1f um" \
        $index [llength $flops] $leaves $before [cross_links $order] \
        [expr {(abs([lindex $old_first 0] - [lindex $new_first 0]) + abs([lindex $old_first 1] - [lindex $new_first 1])) / double($dbu)}] \
        [expr {(abs([lindex $old_last 0] - [lindex $new_last 0]) + abs([lindex $old_last 1] - [lindex $new_last 1])) / double($dbu)}]]
    incr index
}
puts "Scan reorder: [sweep_buffers $block $old_nets] buffers of old scan links removed"
