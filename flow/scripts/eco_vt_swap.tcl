# Threshold swaps on a routed and extracted database
#
# Each ASAP7 cell comes in three threshold flavours (R, L and SL) with one
# layout but for the implant layers, so a swap between them keeps every
# routed wire: the database needs no routing again, only a new GDS. A hold
# miss is mended with slower cells on its path and a setup miss with faster
# ones, and a swap stands only where it gains on its own path and leaves the
# other check at its margin on every path through the cell.
#
# Swaps are made with replace_cell outside the global router's incremental
# mode, so no net is marked for routing. The extracted parasitics stay on
# their nets; only the cells' pin capacitances change, which the timer reads
# from the Liberty.
#
# Registers, clock gates and clock-network cells are left alone: only the
# combinational cells of a data path are swapped.

set ::vt_slower [dict create SL L L R]
set ::vt_faster [dict create R L L SL]

# Master name split into footprint and flavour, or an empty list
proc vt_parts {master_name} {
    if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master_name -> footprint flavour]} {
        return [list $footprint $flavour]
    }
    return {}
}

proc vt_dont_use {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# The timer's instance of a data-path cell that may be swapped, or NULL
proc vt_swappable {pin} {
    if {[$pin is_top_level_port]} {
        return NULL
    }
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [llength [vt_parts [$master getName]]] == 0} {
        return NULL
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return NULL
        }
    }
    return $cell
}

# The library cell in the next flavour towards slower or faster, or an
# empty string
proc vt_next_cell {cell direction} {
    lassign [vt_parts [get_property $cell ref_name]] footprint flavour
    set table [expr {$direction eq "slower" ? $::vt_slower : $::vt_faster}]
    if {![dict exists $table $flavour]} {
        return ""
    }
    set name ${footprint}_ASAP7_75t_[dict get $table $flavour]
    if {[vt_dont_use $name]} {
        return ""
    }
    set cells [get_lib_cells -quiet */$name]
    if {[llength $cells] == 0} {
        return ""
    }
    return [lindex $cells 0]
}

# SLVT share of the standard cells' area, in percent
proc vt_slvt_share {} {
    set total 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        set total [expr {$total + $area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            set slvt [expr {$slvt + $area}]
        }
    }
    return [expr {$total > 0 ? 100.0 * $slvt / $total : 0.0}]
}

# An endpoint's pin or port, from its full name: path ends lapse once the
# netlist changes, so endpoints are kept by name.
proc vt_endpoint {name} {
    set objects [get_pins -quiet $name]
    if {[llength $objects] == 0} {
        set objects [get_ports -quiet $name]
    }
    if {[llength $objects] != 1} {
        error "endpoint $name: [llength $objects] matches"
    }
    return [lindex $objects 0]
}

# Worst slack of the timed paths of a check (min or max) over every
# corner, or of those that the path options select, or 1e9 where there is
# none. Each figure comes from a path search, which updates the timing
# first: the timer's worst-slack record goes stale after replace_cell (r24
# read setup -1,147 ps after slew swaps, with no path under -100 ps).
proc vt_timed_slack {delay args} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc vt_delay {property} {
    return [expr {$property eq "slack_min" ? "min" : "max"}]
}

# Worst slack of a check at an endpoint, by its full name
proc vt_endpoint_slack {name property} {
    return [vt_timed_slack [vt_delay $property] -to [vt_endpoint $name]]
}

# Worst slack of a check over the paths through the output pins of a cell
proc vt_output_slack {cell property} {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [vt_timed_slack [vt_delay $property] -through $pin]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Swap cells on the worst paths of one check until each endpoint keeps its
# margin or no swap gains. check is "hold" or "setup"; other_margin is what
# the other check must keep through each swapped cell. Returns the number
# of swaps that stand.
proc vt_swap_repair {check margin other_margin slvt_cap {rounds 4} {tries 8}} {
    set delay [expr {$check eq "hold" ? "min" : "max"}]
    set kept 0
    for {set round 0} {$round < $rounds} {incr round} {
        # An empty path list stops this OpenSTA, so it is asked for paths
        # only when some endpoint is short.
        if {[vt_timed_slack $delay] >= $margin} break
        set endpoints {}
        foreach path [find_timing_paths -path_delay $delay -group_path_count 10000 \
                -endpoint_path_count 1 -slack_max $margin] {
            lappend endpoints [get_full_name [get_property $path endpoint]]
        }
        set kept_now 0
        foreach endpoint $endpoints {
            incr kept_now [vt_swap_endpoint $check $endpoint $margin $other_margin $slvt_cap $tries]
        }
        incr kept $kept_now
        if {$kept_now == 0} break
    }
    return $kept
}

# Swap cells on the worst path of one check to the endpoint of that full
# name, one a try, until the endpoint's slack reaches target or no swap
# gains. A swap stands where it gains more than 0.2 ps at the endpoint and
# leaves the other check at other_margin on every path through the cell.
# Returns the number of swaps that stand.
proc vt_swap_endpoint {check endpoint target other_margin slvt_cap {tries 8}} {
    if {$check eq "hold"} {
        set delay min
        set property slack_min
        set other_property slack_max
        set direction slower
    } else {
        set delay max
        set property slack_max
        set other_property slack_min
        set direction faster
    }
    set kept 0
    for {set try 0} {$try < $tries} {incr try} {
        set slack [vt_endpoint_slack $endpoint $property]
        if {$slack >= $target} break
        set path [lindex [find_timing_paths -path_delay $delay -to [vt_endpoint $endpoint] \
            -group_path_count 1 -endpoint_path_count 1] 0]
        # Data-path cells from the endpoint back; for setup, the
        # slowest cells first, by the delay from input to output pin.
        set cells [dict create]
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            set inst [vt_swappable $pin]
            if {$inst ne "NULL"} {
                set name [get_full_name $inst]
                set stage [expr {$previous eq "" || [get_property $pin direction] ne "output" ? 0 : $arrival - $previous}]
                if {![dict exists $cells $name] || [lindex [dict get $cells $name] 1] < $stage} {
                    dict set cells $name [list $inst $stage]
                }
            }
            set previous $arrival
        }
        set candidates [dict values $cells]
        if {$check eq "hold"} {
            set candidates [lreverse $candidates]
        } else {
            set candidates [lsort -real -decreasing -index 1 $candidates]
        }
        set swapped 0
        foreach candidate $candidates {
            set inst [lindex $candidate 0]
            set next [vt_next_cell $inst $direction]
            if {$next eq ""} continue
            if {[string match *_SL [get_name $next]] && [vt_slvt_share] >= $slvt_cap} continue
            set old [get_lib_cells -quiet */[get_property $inst ref_name]]
            replace_cell $inst $next
            set new_slack [vt_endpoint_slack $endpoint $property]
            set other [vt_output_slack $inst $other_property]
            if {$new_slack > $slack + 0.2 && $other >= $other_margin} {
                puts [format "%s swap: %s %s -> %s, %s %.2f -> %.2f ps" $check \
                    [get_full_name $inst] [get_name [lindex $old 0]] [get_name $next] \
                    $endpoint $slack $new_slack]
                incr kept
                set swapped 1
                break
            }
            replace_cell $inst [lindex $old 0]
        }
        if {!$swapped} break
    }
    return $kept
}

# Driver cells of the nets on which some standard-cell pin's slew exceeds
# target (ps), worst first, as {cell slew} pairs; pins of hardened blocks
# are judged by their own views' limits and left out.
proc vt_slew_drivers {target} {
    set worst [dict create]
    foreach cell [get_cells *] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects $cell] {
            set slew [get_property $pin slew_max]
            if {$slew eq "" || $slew <= $target} continue
            if {[get_property $pin direction] eq "output"} {
                set driver $cell
            } else {
                set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
                if {[llength $drivers] != 1} continue
                set driver [get_cells -of_objects [lindex $drivers 0]]
                # A hardened block's output is judged by its own view and
                # repaired, where it breaks that, by repair_design.
                if {[[[sta::sta_to_db_inst $driver] getMaster] isBlock]} continue
            }
            set name [get_full_name $driver]
            if {![dict exists $worst $name] || [lindex [dict get $worst $name] 1] < $slew} {
                dict set worst $name [list $driver $slew]
            }
        }
    }
    return [lsort -real -decreasing -index 1 [dict values $worst]]
}

# Worst slew over the standard-cell pins of the nets that a cell drives
proc vt_driven_slew {cell} {
    set worst 0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
            if {[[[sta::sta_to_db_inst [get_cells -of_objects $load]] getMaster] isBlock]} continue
            set slew [get_property $load slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

# Faster flavours for the drivers of nets whose slew exceeds target, while
# hold keeps hold_margin through the cell. Returns the drivers still above
# target.
proc vt_slew_repair {target hold_margin slvt_cap} {
    set left {}
    foreach entry [vt_slew_drivers $target] {
        set cell [lindex $entry 0]
        set slew [vt_driven_slew $cell]
        while {$slew > $target} {
            if {[vt_swappable [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]] eq "NULL"} break
            set next [vt_next_cell $cell faster]
            if {$next eq ""} break
            if {[string match *_SL [get_name $next]] && [vt_slvt_share] >= $slvt_cap} break
            set old [lindex [get_lib_cells -quiet */[get_property $cell ref_name]] 0]
            replace_cell $cell $next
            set new_slew [vt_driven_slew $cell]
            if {$new_slew >= $slew || [vt_output_slack $cell slack_min] < $hold_margin} {
                replace_cell $cell $old
                break
            }
            puts [format "slew swap: %s %s -> %s, %.1f -> %.1f ps" [get_full_name $cell] \
                [get_name $old] [get_name $next] $slew $new_slew]
            set slew $new_slew
        }
        if {$slew > $target} {
            lappend left [get_full_name $cell]
        }
    }
    return $left
}
