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
