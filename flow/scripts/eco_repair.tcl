# Timing ECO on the routed database
#
# The stage works on extracted parasitics only and runs in rounds, one
# session each (ECO_ROUND). Threshold swaps come first, since they keep
# every routed wire, and a round that swaps is extracted again and judged
# on that extraction. Where swaps do not meet every check, a repair by
# sizing and buffers follows, only the nets whose pins changed are routed
# again, and the round writes 6_eco_ROUND.odb for the next round to
# extract. A database leaves the stage, as 6_1_fill.odb, only when its
# extracted timing meets; eco_state then reads "met". The final report and
# the GDS are made from it again (make do-6_report do-gds).
#
# Each extraction runs in a session of its own (extract_spef.tcl), as the
# final report's does: extracted in this session, r25's trial left five
# kept nets of the next route unconnected (DRT-0206), and a router that
# ran after a route in the same session found the global routes stale
# (RSZ-0074).

source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
if {$round == 0} {
    set database 6_final.odb
} else {
    set database 6_eco_[expr {$round - 1}].odb
}
load_design $database 6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_DIR)/scripts/eco_vt_swap.tcl
set block [ord::get_db_block]

# Repair targets. Slew is held 5% under the library's 320 ps: r21's top
# left its ECO with place6867/Y at 308.4 ps, and sign-off read 320.3 ps
# there. Setup is repaired to 3 ps and hold to ECO_HOLD_MARGIN (3 ps
# unless a level sets it), which the extraction after routing then judges.
set slew_target 304
if {[info exists ::env(ECO_SLEW_TARGET)]} {
    set slew_target $::env(ECO_SLEW_TARGET)
}
set setup_target 3
set hold_target 3
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
    set hold_target $::env(ECO_HOLD_MARGIN)
}
set slvt_cap 24
set routed_rounds_max 4

# Endpoints short of the hold margin on a round's extraction are padded to
# hold_reroute ps above it on the estimate. In r32's top each round met
# +3.0 ps on the estimate and the next extraction read 5 to 9 ps lower at
# FF, so three routed rounds ended at -1.45 ps. A buffer in front of the
# pin adds delay that does not rest on the estimate of a rerouted wire.
set hold_reroute 8

# Parasitics come before the constraints: the port budgets count from the
# register whose extracted clock arrival lies nearest the mean at every
# corner, and the constraints pick that register as they are read.
proc read_parasitics {database spef} {
    set ::judged_database $database
    set ::judged_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    array unset ::clock_arrival::chosen
    read_sdc $::env(FLOW_SDC_FILE)
    reference_offsets
}

proc extract_and_read {name} {
    set database $::env(RESULTS_DIR)/$name.odb
    set spef $::env(RESULTS_DIR)/$name.spef
    if {![file exists $database]} {
        orfs_write_db $database
    }
    set ::env(EXTRACT_DATABASE) $database
    set ::env(EXTRACT_SPEF) $spef
    exec $::env(OPENROAD_EXE) -no_init -exit $::env(FLOW_DIR)/scripts/extract_spef.tcl \
        > $::env(LOG_DIR)/extract_$name.log 2>@1
    read_parasitics $database $spef
    puts "extracted $database and read $spef"
}

# Sign-off times each corner in a session of its own, in which the port
# budgets count from the register nearest that corner's mean. With both
# corners loaded the constraints pick one register for both, so the input
# and output ports here read that register's offset from sign-off's pick
# (r24: 652.44 against 650.30 ps at the slow corner, 2.14 ps). The offset is
# measured at each corner after every read of the constraints and kept as
# the ports' acceptance margin, in the direction in which it hides a miss.
proc reference_offsets {} {
    lassign [::clock_arrival::measure clk] name pins means
    set ::port_offsets [dict create]
    set chosen [array names ::clock_arrival::chosen clk,*]
    if {[llength $chosen] != 1 || [dict size $means] == 0} {
        error "port reference register: [llength $chosen] picked, [dict size $means] corners measured"
    }
    set reference $::clock_arrival::chosen([lindex $chosen 0])
    dict for {corner mean} $means {
        set nearest ""
        set nearest_off 1e9
        dict for {pin corners} $pins {
            set off [expr {abs([dict get $corners $corner] - $mean)}]
            if {$off < $nearest_off} {
                set nearest_off $off
                set nearest $pin
            }
        }
        set offset [sta::time_sta_ui [expr {[dict get $pins $reference $corner] - [dict get $pins $nearest $corner]}]]
        dict set ::port_offsets $corner $offset
        puts [format "port reference %s at %s: %.2f ps from the register nearest the mean (%s)" \
            [sta::get_full_name $reference] $corner $offset [sta::get_full_name $nearest]]
    }
}

# Input ports whose delays count from the reference register
proc referenced_inputs {} {
    set pins [dict keys $::clock_arrival::referenced]
    if {[llength $pins] == 0} {
        error "no input delay counts from a reference register"
    }
    return $pins
}

proc limit_state {} {
    set ::limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set ::slew_drivers [llength [vt_slew_drivers $::slew_target]]
}

# Timed figures at each corner, and whether they meet: every path with a
# slack of at least zero, and the port paths with their reference offset.
proc stage_figures {label} {
    set inputs [referenced_inputs]
    set outputs [all_outputs]
    set met 1
    foreach corner $::env(CORNERS) {
        set offset [dict get $::port_offsets $corner]
        set figures [list \
            setup [vt_timed_slack max -scenes $corner] 0 \
            hold [vt_timed_slack min -scenes $corner] 0 \
            setup_from_inputs [vt_timed_slack max -scenes $corner -from $inputs] [expr {max(0, -$offset)}] \
            hold_from_inputs [vt_timed_slack min -scenes $corner -from $inputs] [expr {max(0, $offset)}] \
            setup_to_outputs [vt_timed_slack max -scenes $corner -to $outputs] [expr {max(0, $offset)}] \
            hold_to_outputs [vt_timed_slack min -scenes $corner -to $outputs] [expr {max(0, -$offset)}]]
        set line "$label, $corner:"
        foreach {name slack margin} $figures {
            append line [format " %s %.2f" $name $slack]
            if {$margin > 0} {
                append line [format " (margin %.2f)" $margin]
            }
            if {$slack < $margin} {
                append line " MISS"
                set met 0
            }
        }
        puts $line
    }
    limit_state
    puts "$label: limit violations $::limit_violations, drivers over $::slew_target ps of slew $::slew_drivers, SLVT [format %.1f [vt_slvt_share]]% of cell area"
    return [expr {$met && $::limit_violations == 0 && $::slew_drivers == 0}]
}

# Acceptance as sign-off times. Sign-off times each mode and corner in a
# session of its own, with that corner's libraries alone and the mode's own
# constraints, while a round here times both corners in one session with
# the flow's constraints. With ECO_SIGNOFF_SESSIONS set, a database whose
# figures meet here is timed again by flow/scripts/final_timing.tcl, one
# session for each mode and corner, side by side, and leaves the stage only
# when each of those reads at least ECO_SESSION_MARGIN ps (1 unless a level
# sets it) of setup and hold slack. The endpoints that those sessions read
# under the hold margin are kept in ::session_short, as {name slack
# slack_here}, for the repair that follows.
set session_margin 1
if {[info exists ::env(ECO_SESSION_MARGIN)]} {
    set session_margin $::env(ECO_SESSION_MARGIN)
}
set session_modes {func shift}
set ::session_short {}

proc session_figures {label database spef} {
    set ::session_short {}
    if {![info exists ::env(ECO_SIGNOFF_SESSIONS)] || !$::env(ECO_SIGNOFF_SESSIONS)} {
        return 1
    }
    set stem [file rootname [file tail $database]]
    set jobs {}
    set sessions {}
    foreach mode $::session_modes {
        foreach corner $::env(CORNERS) {
            set name eco_${stem}_timing_${mode}_${corner}
            set report $::env(REPORTS_DIR)/$name.rpt
            set short $::env(REPORTS_DIR)/$name.short
            file delete -force $report $short
            lappend sessions [list $mode $corner $report $short]
            lappend jobs [join [list env CORNERS=$corner TIMING_MODE=$mode \
                TIMING_DATABASE=$database TIMING_SPEF=$spef TIMING_REPORT=$report \
                TIMING_SHORT_FILE=$short TIMING_SHORT_MARGIN=$::hold_target \
                $::env(OPENROAD_EXE) -exit -no_init -threads 2 \
                $::env(FLOW_DIR)/scripts/final_timing.tcl \
                > $::env(LOG_DIR)/$name.log 2>&1 || echo $name failed]]
        }
    }
    # One shell runs the sessions side by side and reports each that fails.
    set failed [exec sh -c "[join $jobs { & }] & wait"]
    if {$failed ne ""} {
        error "timing sessions of $database: $failed"
    }
    set met 1
    set shortest [dict create]
    foreach session $sessions {
        lassign $session mode corner report short
        set found [dict create]
        set in [open $report]
        foreach line [split [read $in] "\n"] {
            if {[regexp {^final timing \S+ \S+ (setup|hold): (\S+) ps at (\S+)$} $line -> check slack endpoint]} {
                dict set found $check [list $slack $endpoint]
            }
        }
        close $in
        set line "$label, session $mode $corner:"
        foreach check {setup hold} {
            if {![dict exists $found $check] || ![string is double -strict [lindex [dict get $found $check] 0]]} {
                error "timing session $report: no $check figure"
            }
            lassign [dict get $found $check] slack endpoint
            append line [format " %s %.2f at %s" $check $slack $endpoint]
            if {$slack < $::session_margin} {
                append line " MISS"
                set met 0
            }
        }
        puts $line
        set in [open $short]
        foreach entry [split [string trim [read $in]] "\n"] {
            if {$entry eq ""} continue
            if {[llength $entry] != 2 || ![string is double -strict [lindex $entry 1]]} {
                error "timing session $short: unread line '$entry'"
            }
            lassign $entry name slack
            if {![dict exists $shortest $name] || [dict get $shortest $name] > $slack} {
                dict set shortest $name $slack
            }
        }
        close $in
    }
    # Each with its slack in this session, so that the swaps know how far
    # this session's figure stands from the sessions' one.
    set ::session_short {}
    dict for {name slack} $shortest {
        lappend ::session_short [list $name $slack [vt_endpoint_slack $name slack_min]]
    }
    set ::session_short [lsort -real -index 1 $::session_short]
    puts "$label: [llength $::session_short] endpoints under $::hold_target ps of hold in the sessions"
    return $met
}

# Threshold swaps for the endpoints that the sessions read short: each is
# swapped here until its slack has gained what the sessions lack of the
# hold margin, while setup keeps its margin through each swapped cell.
proc session_swaps {label} {
    set kept 0
    foreach entry $::session_short {
        lassign $entry name session_slack here
        set target [expr {$here + $::hold_target - $session_slack}]
        set swaps [vt_swap_endpoint hold $name $target $::setup_target $::slvt_cap]
        puts [format "%s: %s at %.2f ps in the sessions, %.2f here, target %.2f: %d swaps, %.2f ps" $label \
            $name $session_slack $here $target $swaps [vt_endpoint_slack $name slack_min]]
        incr kept $swaps
    }
    return $kept
}

# The stage's result. A net that shares its name with an instance gets the
# suffix _net, since Verilog has one name space for both (the clock scripts
# of r14 named each buffer and its output alike).
proc write_result {message} {
    puts $message
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename [$net getName]_net
            incr renamed
        }
    }
    puts "nets renamed: $renamed"
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    set state [open $::env(RESULTS_DIR)/eco_state w]
    puts $state met
    close $state
    exit 0
}

# Connected nets without a wire: r16's swaps in the global router's
# incremental mode lost the wires of seven nets.
proc unrouted_nets {block} {
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            lappend unrouted [$net getName]
        }
    }
    return $unrouted
}

# Threshold swaps (flow/scripts/eco_vt_swap.tcl): faster drivers for slew,
# then setup and hold. Returns the number of swaps that stand.
proc swap_round {label} {
    set swaps 0
    set slew_left [vt_slew_repair $::slew_target $::hold_target $::slvt_cap]
    puts "$label: drivers still over $::slew_target ps of slew after threshold swaps: [llength $slew_left] $slew_left"
    for {set pass 0} {$pass < 2} {incr pass} {
        set setup_swaps [vt_swap_repair setup $::setup_target $::hold_target $::slvt_cap]
        set hold_swaps [vt_swap_repair hold $::hold_target $::setup_target $::slvt_cap]
        puts [format "%s, pass %d: %d setup and %d hold swaps, setup %.2f ps, hold %.2f ps" $label $pass \
            $setup_swaps $hold_swaps [vt_timed_slack max] [vt_timed_slack min]]
        incr swaps [expr {$setup_swaps + $hold_swaps}]
        if {$setup_swaps + $hold_swaps == 0} break
    }
    return $swaps
}

# A threshold swap keeps the cell's layout but for its implant, so a
# cell's state is its master without the threshold suffix, its place and
# its orientation.
proc cell_state {inst} {
    regsub {_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
    return [list $footprint {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

proc destroy_wire {net} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Nets of the cells whose boxes come within reach of a cell's box, with
# their wires taken away; returns their names.
proc destroy_wires_near {block inst reach_x reach_y} {
    set box [$inst getBBox]
    set names {}
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $reach_x || [$other_box xMin] > [$box xMax] + $reach_x} continue
        if {[$other_box yMax] <= [$box yMin] - $reach_y || [$other_box yMin] >= [$box yMax] + $reach_y} continue
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            destroy_wire $net
            lappend names [$net getName]
        }
    }
    return $names
}

# Sizing and buffers on the extracted figures, then the changed nets routed
# again. Returns the number of cells changed.
proc repair_and_route {block label} {
    set cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [cell_state $inst]
    }
    set nets_before [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set nets_before [$net getName] [net_pins $net]
    }
    set short [hold_short_endpoints $::hold_target]
    foreach entry $::session_short {
        set name [lindex $entry 0]
        if {$name ni $short && [llength [get_ports -quiet $name]] == 0} {
            lappend short $name
        }
    }

    remove_fillers
    global_route -start_incremental

    # SRAM clock pins that a gated leaf clocks move to the register tree
    # (r14 had both tile banks on a write queue's gated clock). A pin on a
    # leaf that passes no gate stays: in r33's top the first round moved
    # u_tile_buffer.gen_bank[1] to the port branch's leaf beside it, and the
    # extraction after the route read hold at its address pins 17 ps lower
    # (+11.49 to -5.82 ps at FF, on a shorter common clock path) and the
    # resolve port's registers 4.7 ps later on their clock.
    if {![info exists ::sram_clocks_moved]} {
        source $::env(FLOW_DIR)/scripts/sram_clock.tcl
        set sram_clock_pins {}
        foreach inst [$block getInsts] {
            if {![string match fakeram* [[$inst getMaster] getName]]} continue
            set pin [$inst findITerm clk]
            if {[$pin getNet] ne "NULL" && ![clock_is_gated [$pin getNet]]} {
                puts "[$inst getName] clk stays on [[$pin getNet] getName], a leaf that passes no clock gate"
                continue
            }
            lappend sram_clock_pins $pin
        }
        if {[llength $sram_clock_pins] > 0} {
            puts "SRAM clock pins moved: [connect_sram_clocks $block $sram_clock_pins]"
        }
        set ::sram_clocks_moved 1
    }

    # Sizing, pin swaps and threshold swaps only, so that no net is split.
    # The registers keep their masters: a larger flop where a small one was
    # routed left its scan enable pin without an access point (DRT-1231).
    set_dont_touch [get_cells -of_objects [all_registers -clock_pins]]
    # Slew and load limits first, since the extracted wires are longer than
    # placement's estimate (r14: 15 outputs over 320 ps, on long nets to the
    # lanes), with the same 5% of margin on slew as the swaps.
    repair_design -verbose -slew_margin 5
    repair_timing -setup -setup_margin $::setup_target -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
    unset_dont_touch [get_cells -of_objects [all_registers -clock_pins]]

    # Hold buffers go in front of registers, which the resizer refuses for
    # a register that is dont_touch (RSZ-3009).
    repair_timing -hold -hold_margin $::hold_target -verbose
    if {[info exists ::env(HOLD_WINDOW_REPAIR)] && $::env(HOLD_WINDOW_REPAIR)} {
        source $::env(FLOW_DIR)/scripts/hold_window.tcl
        hold_window_repair $::hold_target 30 4
    }
    puts "$label: hold buffers in front of endpoints: [pad_hold_endpoints $::hold_target 4]"
    set reroute_target [expr {$::hold_target + $::hold_reroute}]
    puts "$label: buffers in front of the [llength $short] endpoints short on extraction, to $reroute_target ps on the estimate: [pad_listed_endpoints $short $reroute_target 3]"
    puts [format "%s: after the repair, before routing: setup %.2f ps, hold %.2f ps" $label \
        [vt_timed_slack max] [vt_timed_slack min]]

    # Cells that the repair left as they were keep their places, so that
    # only new and resized cells move: on r16's top, detailed placement
    # moved 530 untouched cells to make room for 36 hold buffers.
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
        if {[dict get $cells_before $name] eq [cell_state $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "$label: cells held in place: [llength $locked]"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # The nets of changed cells and the nets whose pins changed lose their
    # wires, and so do the nets of the cells that abut a changed cell in its
    # row, since a new master beside a pin can take that pin's only access
    # point (DRT-1231 on r16's lane).
    set changed {}
    foreach inst [$block getInsts] {
        if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne [cell_state $inst]} {
            lappend changed $inst
        }
    }
    set touched [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
            destroy_wire $net
            dict set touched $name pins
        }
    }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
            destroy_wire $net
            dict set touched [$net getName] cell
        }
    }
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    foreach inst $changed {
        foreach name [destroy_wires_near $block $inst $site_width 0] {
            if {![dict exists $touched $name]} {
                dict set touched $name neighbour
            }
        }
    }
    global_route -end_incremental

    # The global router drops the wires of every net that the resizer
    # marked, so every connected net without a wire is routed again too.
    foreach name [unrouted_nets $block] {
        if {![dict exists $touched $name]} {
            dict set touched $name marked
        }
    }
    set counts [dict create pins 0 cell 0 neighbour 0 marked 0 access 0]
    dict for {name reason} $touched {
        dict incr counts $reason
    }
    puts "$label: cells changed [llength $changed]; nets routed again [dict size $touched]: pins changed [dict get $counts pins], of changed cells [dict get $counts cell], of abutting cells [dict get $counts neighbour], marked by the global router [dict get $counts marked]"

    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set route_args [list -verbose 1]
    if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
        lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
    }
    if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
        lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
    }

    # A kept net beside a rerouted one can be left without an access point
    # for its pin, and the router stops (DRT-1231). The nets of the cell
    # that it names, and of the cells within 1 um of it, then lose their
    # wires too, and the router runs again.
    set reach [$block getDbUnitsPerMicron]
    set access 0
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set route_failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt {*}$route_args} route_error]
        set route_log [utl::teeStringEnd]
        if {!$route_failed} break
        if {$attempt >= 8 || ![regexp {Pin (\S+)/[^/\s]+ does not have access point} $route_log -> stopped_at]} {
            error $route_error
        }
        set stopped_inst [$block findInst $stopped_at]
        if {$stopped_inst eq "NULL"} {
            error "$route_error: no cell $stopped_at"
        }
        set added [llength [destroy_wires_near $block $stopped_inst $reach $reach]]
        incr access $added
        puts "$label: router stopped at $stopped_at, attempt $attempt: $added more nets routed again"
    }
    puts "$label: nets routed again for pin access after the router stopped: $access"

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    return [llength $changed]
}

# The resizer's hold repair can stop short of its margin (RSZ-0064): r16's
# top kept gen_spine[5].u_stage.data_a[14] at -7.7 ps through 250 rounds,
# on a net of one lane output and one flop with 650 ps of setup slack. Each
# endpoint still short of the margin then gets buffers in front of its pin,
# one a round, while its setup slack keeps 30 ps (a BUFx2 at SS with its
# wire) above the margin.
proc pad_hold_endpoints {margin rounds} {
    set cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
    set padded 0
    for {set round 0} {$round < $rounds} {incr round} {
        if {[vt_timed_slack min] >= $margin} break
        # Path ends lapse once the netlist changes, so the endpoints are
        # taken by name first.
        set endpoints [hold_short_endpoints $margin]
        set padded_now 0
        foreach name $endpoints {
            if {[vt_endpoint_slack $name slack_max] < $margin + 30} continue
            pad_endpoint $cell $name
            incr padded_now
        }
        puts "hold padding round $round: [llength $endpoints] endpoints short of $margin ps, $padded_now buffers"
        incr padded $padded_now
        if {$padded_now == 0} break
    }
    return $padded
}
# Buffer names count on from the round, so that a round's buffers do not
# take the names of an earlier round's.
set ::eco_hold_pads [expr {$round * 100000}]

# One buffer of cell in front of the endpoint pin of that name
proc pad_endpoint {cell name} {
    incr ::eco_hold_pads
    insert_buffer -buffer_cell $cell -load_pins $name \
        -buffer_name eco_hold_$::eco_hold_pads -net_name eco_hold_${::eco_hold_pads}_net
}

# Register pins whose hold slack is under margin, by name
proc hold_short_endpoints {margin} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 10000 \
            -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_property $path endpoint]
        if {![$pin is_top_level_port]} {
            lappend endpoints [get_full_name $pin]
        }
    }
    return $endpoints
}

# Buffers in front of the named endpoints, one a round, until each has
# margin ps of hold slack on the estimate, while its setup slack keeps
# 30 ps above the margin. Returns the number of buffers.
proc pad_listed_endpoints {names margin rounds} {
    set cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
    set padded 0
    for {set round 0} {$round < $rounds} {incr round} {
        set padded_now 0
        foreach name $names {
            if {[vt_endpoint_slack $name slack_min] >= $margin} continue
            if {[vt_endpoint_slack $name slack_max] < $margin + 30} continue
            pad_endpoint $cell $name
            incr padded_now
        }
        puts "padding to $margin ps, round $round: $padded_now buffers"
        incr padded $padded_now
        if {$padded_now == 0} break
    }
    return $padded
}

# The database of the round before, extracted
if {$round == 0} {
    read_parasitics $::env(RESULTS_DIR)/6_final.odb $::env(RESULTS_DIR)/6_final.spef
} else {
    extract_and_read 6_eco_[expr {$round - 1}]
}
if {[stage_figures "round $round, before the swaps"] &&
        [session_figures "round $round, before the swaps" $::judged_database $::judged_spef]} {
    write_result "round $round: extracted timing met"
}

# Swaps route nothing. The router's first pass visits every region however
# small the change, so it runs only when swaps cannot meet.
set swaps [swap_round "round $round"]
incr swaps [session_swaps "round $round"]
set unrouted [llength [unrouted_nets $block]]
puts "round $round: $swaps swaps, connected nets without a wire: $unrouted"
if {$swaps > 0} {
    extract_and_read 6_eco_${round}_swaps
    if {[stage_figures "round $round, extracted after the swaps"] && $unrouted == 0 &&
            [session_figures "round $round, extracted after the swaps" $::judged_database $::judged_spef]} {
        write_result "round $round: extracted timing met after the swaps"
    }
}
if {$round >= $routed_rounds_max} {
    error "extracted timing still misses after $routed_rounds_max routed rounds"
}

repair_and_route $block "round $round"
orfs_write_db $::env(RESULTS_DIR)/6_eco_$round.odb
set state [open $::env(RESULTS_DIR)/eco_state w]
puts $state routed
close $state
