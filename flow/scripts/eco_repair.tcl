# Timing ECO on the routed database
#
# The extracted parasitics of the final database drive threshold swaps
# first, which keep every routed wire; where they do not meet both checks,
# a setup repair by sizing and threshold swaps follows, then a hold repair.
# Only the nets of cells that changed lose their wires, and the router
# fills those in again. The result is written as 6_1_fill.odb, from which
# the final report and the GDS are made again (make do-6_report do-gds).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
# The parasitics come before the constraints: the port budgets count from
# the register whose extracted clock arrival lies nearest the mean at every
# corner, and the constraints pick that register as they are read.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

report_worst_slack -max
report_worst_slack -min
report_tns

# Slew is held 5% under the library's 320 ps: r21's top left its ECO with
# place6867/Y at 308.4 ps in this extraction, and sign-off read 320.3 ps
# there. ECO_SLEW_TARGET (ps) sets the level.
source $::env(FLOW_DIR)/scripts/eco_vt_swap.tcl
set slew_target 304
# Hold is repaired to ECO_HOLD_MARGIN (ps, 3 unless a level sets it) and a
# database is kept unchanged only with that much hold slack. Sign-off's
# extraction reads hold a few ps worse than this session's: r23's top left
# its ECO at +3.01 ps and sign-off read -2.1 ps at FF, and a second round
# with the same margin left +1.9 ps.
set hold_margin 3
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
}
if {[info exists ::env(ECO_SLEW_TARGET)]} {
    set slew_target $::env(ECO_SLEW_TARGET)
}
proc limit_state {target} {
    set ::setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set ::hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set ::limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set ::slew_drivers [llength [vt_slew_drivers $target]]
}

# A database that meets setup and hold at both corners, with no slew or
# capacitance violation and no slew over the target, is kept as routed (the
# fanout count crashes OpenSTA in this session, in CheckFanouts::check). The
# router's first pass visits every region however small the change: r16's
# lane swapped one threshold for 2.7 ps it did not need, and the router then
# stopped at DRT-1231 after 40 minutes.
limit_state $slew_target
puts "before the ECO: setup $setup_slack ps, hold $hold_slack ps, limit violations $limit_violations, drivers over $slew_target ps of slew $slew_drivers"
if {$setup_slack >= 0 && $hold_slack >= $hold_margin && $limit_violations == 0 && $slew_drivers == 0} {
    puts "timing met: the routed database is kept without change"
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    exit 0
}

# Threshold swaps come first, since they keep the routed wires
# (flow/scripts/eco_vt_swap.tcl): faster drivers for slew, then setup and
# hold. r20's lane met setup with one swap but needed six hold buffers, and
# routing their nets again took a pass over the whole lane: 39 minutes, 533
# violations left, 470 after the second pass. When the swaps alone meet
# every check, the database is written without routing; otherwise they
# stand and the repair below goes on from them.
set swaps 0
set slew_left [vt_slew_repair $slew_target $hold_margin 24]
puts "drivers still over $slew_target ps of slew after threshold swaps: [llength $slew_left] $slew_left"
for {set pass 0} {$pass < 2} {incr pass} {
    incr swaps [vt_swap_repair setup 3 $hold_margin 24]
    incr swaps [vt_swap_repair hold $hold_margin 3 24]
}
limit_state $slew_target
puts "after the slew swaps and $swaps timing swaps: setup $setup_slack ps, hold $hold_slack ps, limit violations $limit_violations, drivers over $slew_target ps of slew $slew_drivers, SLVT [format %.1f [vt_slvt_share]]% of cell area"
# r16's swaps in the global router's incremental mode lost the wires of
# seven nets; these swaps are made outside it, and a net left without a
# wire sends the database on to the repair below, which routes it.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        incr unrouted
    }
}
puts "connected nets without a wire after the swaps: $unrouted"
if {$setup_slack >= 0 && $hold_slack >= $hold_margin && $limit_violations == 0 && $slew_drivers == 0 && $unrouted == 0} {
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    puts "timing met by threshold swaps: no net is routed again"
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    exit 0
}

# cells and their connections before the repair
# A threshold swap keeps the cell's layout but for its implant, so a cell's
# state is its master without the threshold suffix, its place and its
# orientation: only cells whose state changed lose their wires.
set block [ord::get_db_block]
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
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental

# SRAM clock pins that a gated leaf clocks move to the register tree (r14
# had both tile banks on a write queue's gated clock).
source $::env(FLOW_DIR)/scripts/sram_clock.tcl
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        lappend sram_clock_pins [$inst findITerm clk]
    }
}
if {[llength $sram_clock_pins] > 0} {
    puts "SRAM clock pins moved: [connect_sram_clocks $block $sram_clock_pins]"
}

# Sizing, pin swaps and threshold swaps only, so that no net is split. The
# registers keep their masters: a larger flop where a small one was routed
# left its scan enable pin without an access point (DRT-1231).
set_dont_touch [get_cells -of_objects [all_registers -clock_pins]]

# Slew and load limits first, since the extracted wires are longer than
# placement's estimate (r14: 15 outputs over 320 ps, on long nets to the
# lanes), with the same 5% of margin on slew as the swaps above.
repair_design -verbose -slew_margin 5
repair_timing -setup -setup_margin 3 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
unset_dont_touch [get_cells -of_objects [all_registers -clock_pins]]

# Hold buffers go in front of registers, which the resizer refuses for a
# register that is dont_touch (RSZ-3009).
repair_timing -hold -hold_margin $hold_margin -verbose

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
        # Path ends lapse once the netlist changes, so the endpoints are
        # taken by name first.
        set endpoints {}
        foreach path [find_timing_paths -path_delay min -group_path_count 10000 \
                -endpoint_path_count 1 -slack_max $margin] {
            set pin [get_property $path endpoint]
            if {![$pin is_top_level_port]} {
                lappend endpoints [get_full_name $pin]
            }
        }
        set padded_now 0
        foreach name $endpoints {
            set pin [get_pins $name]
            if {[get_property $pin slack_max] < $margin + 30} continue
            incr ::eco_hold_pads
            insert_buffer -buffer_cell $cell -load_pins $name \
                -buffer_name eco_hold_$::eco_hold_pads -net_name eco_hold_${::eco_hold_pads}_net
            incr padded_now
        }
        puts "hold padding round $round: [llength $endpoints] endpoints short of $margin ps, $padded_now buffers"
        incr padded $padded_now
        if {$padded_now == 0} break
    }
    return $padded
}
set ::eco_hold_pads 0
if {[info exists ::env(HOLD_WINDOW_REPAIR)] && $::env(HOLD_WINDOW_REPAIR)} {
    source $::env(FLOW_DIR)/scripts/hold_window.tcl
    hold_window_repair $hold_margin 30 4
}
puts "hold buffers in front of endpoints: [pad_hold_endpoints $hold_margin 4]"
report_worst_slack -max
report_worst_slack -min

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# Cells that the repair left as they were keep their places, so that only
# new and resized cells move: on r16's top, detailed placement moved 530
# untouched cells to make room for 36 hold buffers, and 6,931 nets were
# routed again.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[dict get $cells_before $name] eq [cell_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "cells held in place: [llength $locked]"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose cells changed or moved, or whose pins changed, are routed
# again, and so are the nets of every cell within 1 um of a changed cell: a
# new master next door can take a pin's only access point, and the router
# then stops (DRT-1231) on a net whose wires it was told to keep.
set changed {}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne [cell_state $inst]} {
        lappend changed $inst
    }
}
set reach [expr {[$block getDbUnitsPerMicron]}]
set near [dict create]
foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= $x0 && [$other_box xMin] <= $x1 && [$other_box yMax] >= $y0 && [$other_box yMin] <= $y1} {
            dict set near [$other getName] 1
        }
    }
}
puts "cells changed: [llength $changed], cells near them: [dict size $near]"

set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set again [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    if {!$again} {
        foreach iterm [$net getITerms] {
            if {[dict exists $near [[$iterm getInst] getName]]} {
                set again 1
                break
            }
        }
    }
    if {$again} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend touched $name
    }
}
global_route -end_incremental

# The global router drops the wires of every net that the resizer marked,
# a threshold swap's too (r16: seven nets of the lane left open), so every
# connected net without a wire is routed again as well.
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[lsearch -exact $touched [$net getName]] < 0} {
        lappend touched [$net getName]
    }
}
puts "nets routed again: [llength $touched]"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -verbose 1]
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
    lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
    lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}

# A kept net that the router rips up beside a rerouted one has no access
# points for its pins, and the router stops (DRT-1231). The nets of the cell
# that it names, and of the cells within 1 um of it, then lose their wires
# too, and the router runs again.
proc destroy_wires_near {block inst reach} {
    set box [$inst getBBox]
    set count 0
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} continue
        if {[$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} continue
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

# With nothing changed the routed wires stand as they are.
set route_attempts 1
while {[llength $touched] > 0} {
    utl::teeStringBegin
    set route_failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt {*}$route_args} route_error]
    set route_log [utl::teeStringEnd]
    if {!$route_failed} break
    if {$route_attempts >= 4 || ![regexp {Pin (\S+)/[^/\s]+ does not have access point} $route_log -> stopped_at]} {
        error $route_error
    }
    set stopped_inst [$block findInst $stopped_at]
    if {$stopped_inst eq "NULL"} {
        error "$route_error: no cell $stopped_at"
    }
    puts "router stopped at $stopped_at, attempt $route_attempts: [destroy_wires_near $block $stopped_inst $reach] nets routed again"
    incr route_attempts
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# A net that shares its name with an instance gets the suffix _net, since
# Verilog has one name space for both (the clock scripts of r14 named each
# buffer and its output alike).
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
