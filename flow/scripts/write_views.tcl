# Abstract and timing views of a hardened level
#
# The abstract is written once, as soon as the pins are placed: outline,
# pins, and one obstruction over the whole die on every layer up to the
# level's top routing layer. The top can then be laid out while the level
# routes, and the routed level is only checked against that abstract.
#
# Each timing view gets a session of its own, with the one corner in
# CORNERS: with several loaded, the fast view takes the slow corner's
# clock-to-output and hides hold misses at the top. The constraints are read
# again with TIMING_VIEWS set, which leaves the clock port without a driving
# cell, so that no driver delay counts into the arcs.
#
# The model keeps one delay an arc, the latest path's. The top's
# constraints give the views' arcs an early derate of their own, so that
# hold from the level's outputs is timed at the earliest arrival; after the
# model, this script measures each output's earliest and latest arrival and,
# for the routed level's views, stops if the earliest is shorter than that
# derate covers.

source $::env(SCRIPTS_DIR)/load.tcl

set stem $::env(VIEW_SOURCE)
# The abstract and the occupied-area views go in a folder of their own,
# since KLayout reads every LEF beside the level's DEF when it streams the
# level's own GDS, and would meet the level twice.
set abstract_dir $::env(RESULTS_DIR)/abstract
file mkdir $abstract_dir
set lef $abstract_dir/$::env(DESIGN_NAME).lef
set abstract [expr {[info exists ::env(VIEW_ABSTRACT)] && $::env(VIEW_ABSTRACT)}]
if {!$abstract} {
    if {[llength $::env(CORNERS)] != 1} {
        error "write_views.tcl takes one corner, not: $::env(CORNERS)"
    }
    set view_corner $::env(CORNERS)
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
read_db $::env(RESULTS_DIR)/$stem.odb

# LEF text: pins, and the bounding box of the obstructions
proc lef_parts {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set pins [regexp -all -inline {\n  PIN .*?\n  END [^\n]+} $text]
    if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} {
        error "$file: no obstructions"
    }
    set box {}
    foreach {- x1 y1 x2 y2} [regexp -all -inline {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $obstructions] {
        if {$box eq {}} {
            set box [list $x1 $y1 $x2 $y2]
        } else {
            lassign $box bx1 by1 bx2 by2
            set box [list [expr {min($bx1, $x1)}] [expr {min($by1, $y1)}] \
                [expr {max($bx2, $x2)}] [expr {max($by2, $y2)}]]
        }
    }
    return [list $text $pins $box]
}

set occupied $abstract_dir/$stem.occupied.lef
write_abstract_lef -bloat_occupied_layers $occupied
lassign [lef_parts $occupied] text pins box

if {$abstract} {
    # Abstract once the pins are placed
    set layers {LVTN LVTP RVTN RVTP SLVTN SLVTP}
    set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
            lappend layers [$layer getName]
        }
    }
    # The routed level's wires run out to its pins on the die's edge, past
    # the floorplan's shapes, so the obstruction covers the whole die.
    set die [[ord::get_db_block] getDieArea]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set box {}
    foreach coordinate [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
        lappend box [expr {double($coordinate) / $units}]
    }
    set cover "  OBS\n"
    foreach layer $layers {
        append cover "    LAYER $layer ;\n     RECT  [join $box { }] ;\n"
    }
    append cover "  END\n"
    regsub {\n  OBS\n.*?\n  END\n} $text "\n[string map {& \\& \\ \\\\} $cover]" text
    set channel [open $lef w]
    puts -nonewline $channel $text
    close $channel
    puts "abstract $lef: [llength $pins] pins, obstruction $box on [llength $layers] layers"
    exit
}

# The level must keep the abstract's pins and outline
lassign [lef_parts $lef] - abstract_pins abstract_box
if {$pins ne $abstract_pins} {
    error "$stem: pins differ from the abstract $lef"
}
lassign $abstract_box ax1 ay1 ax2 ay2
lassign $box x1 y1 x2 y2
if {$x1 < $ax1 || $y1 < $ay1 || $x2 > $ax2 || $y2 > $ay2} {
    error "$stem: occupied area $box exceeds the abstract's obstruction $abstract_box"
}
puts "$stem fits the abstract: occupied $box within $abstract_box"

# Timing view of the one corner
set ::env(TIMING_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
# The session runs without the constraints' on-chip variation derates, so
# that the check after the model compares underated arrivals, as the
# model's arcs are.
unset_timing_derate
source $::env(LAYER_PARASITICS_FILE)

set spef $::env(RESULTS_DIR)/$stem.spef
if {[file exists $spef]} {
    read_spef $spef
} elseif {[string match {5_*} $stem]} {
    puts "No $stem.spef: parasitics estimated from global routing"
    estimate_parasitics -global_routing
} else {
    puts "No $stem.spef: parasitics estimated from placement"
    estimate_parasitics -placement
}

# A placed database has no tree yet, so its clock stays ideal.
if {![string match {[123]_*} $stem]} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
report_clock_properties

# The final views keep the plain names that sign-off and the hand-off read;
# earlier ones are named by their stage.
if {$stem eq "6_final"} {
    set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
} else {
    set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_${stem}_$view_corner.lib
}
write_timing_model -scene $view_corner $view

# The early derate that the top gives the views must cover the gap between
# each output's earliest and latest arrival. Both derates are read from the
# top's functional constraints, which the shift mode's repeat.
set top_sdc [file join [file dirname $::env(FLOW_SDC_FILE)] astc_encoder.func.sdc]
set channel [open $top_sdc]
set text [read $channel]
close $channel
if {![regexp {\nset_timing_derate -early ([0-9.]+) -cell_delay\n} $text -> common_early]
    || ![regexp {\n\s*set_timing_derate -early ([0-9.]+) -cell_delay \$lane_views\n} $text -> view_early]} {
    error "$top_sdc: no common early derate or no early derate on the lane views"
}
if {[info exists ::env(VIEW_EARLY_DERATE)]} {
    # a stand-in figure, to see the check fail
    set view_early $::env(VIEW_EARLY_DERATE)
}
set covered [expr {$view_early / $common_early}]
foreach {delay kind} {min earliest max latest} {
    set arrivals $::env(LOG_DIR)/views_${stem}_${view_corner}_$delay.rpt
    report_checks -path_delay $delay -to [all_outputs] -group_path_count 1000000 \
        -endpoint_path_count 1 -format end -digits 3 > $arrivals
    set channel [open $arrivals]
    set report [read $channel]
    close $channel
    set count 0
    foreach line [split $report \n] {
        if {[regexp {^(\S+) \(output\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> port - arrival]} {
            set arrival_${delay}($port) $arrival
            incr count
        }
    }
    if {$count != [llength [all_outputs]]} {
        error "$count of [llength [all_outputs]] outputs have an $kind arrival in $arrivals"
    }
}
set worst {}
foreach port [array names arrival_max] {
    set ratio [expr {$arrival_min($port) / $arrival_max($port)}]
    if {$worst eq {} || $ratio < [lindex $worst 1]} {
        set worst [list $port $ratio $arrival_min($port) $arrival_max($port)]
    }
}
lassign $worst port ratio earliest latest
puts [format "View %s: earliest arrival at least %.4f of latest (%s: %.1f of %.1f ps); the top's early derate %.2f over %.2f covers %.4f" \
    $view_corner $ratio $port $earliest $latest $view_early $common_early $covered]
# Only the routed level's views are held to it, since the top's final
# stage and sign-off read them. The placed level's views have an ideal
# clock, so the gap is a larger share of a shorter arrival (0.80 at the
# slow corner in r22); the top's hold repair at its tree and routing then
# reads them short, and its final stage mends the rest on the final views.
if {$stem ne "6_final"} {
    puts "View $view_corner of $stem: not held to the derate, which covers the final views"
} elseif {$ratio < $covered} {
    file delete $view
    error [format "view %s: output %s arrives at %.4f of its latest arrival, under the %.4f that the top's early derate on the views covers" \
        $view_corner $port $ratio $covered]
}
