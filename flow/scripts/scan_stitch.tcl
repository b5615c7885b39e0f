# Scan stitching by location, after the first global placement
#
# A lane gets two chains, west half and east half. The top gets two chains
# for each lane: chain k runs through its own slice of the spine flops, then
# through lane k/2 from scan_in[k%2] to scan_out[k%2], and through one last
# flop beside the lane out on scan_out[k].
# SDFH has only QN, so every stage inverts the shifted data.

set block [ord::get_db_block]

# Flops as {x y name inst}, sorted west to east
proc scan_flops_by_x {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend flops [list $x $y [$inst getName] $inst]
    }
    return [lsort -integer -index 0 [lsort -index 2 $flops]]
}

# Equal-count slices of a sorted list
proc slices {items count} {
    set result {}
    set total [llength $items]
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $total / $count}]
        set last [expr {($i + 1) * $total / $count - 1}]
        lappend result [lrange $items $first $last]
    }
    return $result
}

# Serpentine through upright stripes, starting at the south end of the first
proc serpentine {flops stripes} {
    set order {}
    set upward 1
    foreach stripe [slices $flops $stripes] {
        if {$upward} {
            set stripe [lsort -integer -index 1 $stripe]
        } else {
            set stripe [lsort -integer -decreasing -index 1 $stripe]
        }
        foreach flop $stripe {
            lappend order [lindex $flop 3]
        }
        set upward [expr {!$upward}]
    }
    return $order
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "port $name not found"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Detach an input from its tie-off, removing the tie cell once it drives nothing
proc detach_tie {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} return
    $iterm disconnect
    release_tie $net
}

proc release_tie {net} {
    set loads 0
    set ties {}
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            if {[string match TIE* [[[$other getInst] getMaster] getName]]} {
                lappend ties [$other getInst]
            }
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        if {[llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

# Point an output port at a new driver net
proc drive_port {block name net} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "port $name not found"
    }
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        release_tie $old
    }
    $port connect $net
}

# Chain the flops from a net and return the net of the last QN
proc chain {block flops net} {
    foreach inst $flops {
        set scan_input [$inst findITerm SI]
        detach_tie $scan_input
        $scan_input connect $net
        set net [output_net $block [$inst findITerm QN]]
    }
    return $net
}

set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "astc_lane"} {
        if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
            error "no lane index in [$inst getName]"
        }
        lappend lanes [list [scan $index %d] $inst]
    }
}
set lanes [lsort -integer -index 0 $lanes]
set flops [scan_flops_by_x $block]

if {[llength $lanes] == 0} {
    # Lane: two balanced chains, each a serpentine through stripes about
    # 8 um wide. The stripe count is even, so both ends lie at the south
    # edge beside the pins.
    set dbu [$block getDbUnitsPerMicron]
    set core_width [[$block getCoreArea] dx]
    set stripes [expr {max(2, 2 * round($core_width / 2.0 / $dbu / 16.0))}]
    set chain_index 0
    foreach half [slices $flops 2] {
        set last [chain $block [serpentine $half $stripes] [port_net $block "scan_in\[$chain_index\]"]]
        drive_port $block "scan_out\[$chain_index\]" $last
        puts "Scan chain $chain_index: [llength $half] flops"
        incr chain_index
    }
} else {
    # Top: 2N slices of equal count west to east, each followed by its lane,
    # so that every chain is as long as the next
    set lane_count [llength $lanes]
    if {[lindex $lanes 0 0] != 0 || [lindex $lanes end 0] != $lane_count - 1} {
        error "lane indices are not 0 to [expr {$lane_count - 1}]"
    }
    set stage_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
    set chain_index 0
    foreach slice [slices $flops [expr {2 * $lane_count}]] {
        set lane [lindex $lanes [expr {$chain_index / 2}] 1]
        set lane_chain [expr {$chain_index % 2}]
        set last [chain $block [serpentine $slice 2] [port_net $block "scan_in\[$chain_index\]"]]
        set lane_input [$lane findITerm "scan_in\[$lane_chain\]"]
        detach_tie $lane_input
        $lane_input connect $last
        set lane_output [output_net $block [$lane findITerm "scan_out\[$lane_chain\]"]]

        # A lane's chain ends up to half the die away from its port, more
        # than the 400 ps output budget allows, so one more scan flop beside
        # the lane ends the chain.
        set stage [odb::dbInst_create $block $stage_master "scan_out_stage_$chain_index"]
        [$stage findITerm CLK] connect [[$lane findITerm clk] getNet]
        [$stage findITerm SE] connect [port_net $block scan_en]
        [$stage findITerm SI] connect $lane_output
        [$stage findITerm D] connect $lane_output
        set pin_box [[$lane findITerm "scan_out\[$lane_chain\]"] getBBox]
        $stage setLocation [$pin_box xMin] [$pin_box yMin]
        $stage setPlacementStatus PLACED
        drive_port $block "scan_out\[$chain_index\]" [output_net $block [$stage findITerm QN]]
        puts "Scan chain $chain_index: [llength $slice] spine flops, then [$lane getName] chain $lane_chain, then [$stage getName]"
        incr chain_index
    }
}
