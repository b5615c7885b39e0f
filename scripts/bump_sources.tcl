# Bump feed points for the top's drop analysis, written as a sign-off
# configuration file from a database with the supply grid built.
#
#   openroad -exit -no_init scripts/bump_sources.tcl   (BUMP_DATABASE, BUMP_OUTPUT)
#
# Each rail's bumps stand 50 um apart on a square grid, with the other
# rail's bumps near the centres of its squares. A bump is a 16 um pad on an
# M9 strap of its rail, and it feeds the strap at five points along the pad
# rather than at one.
#
# Each pad sits over an M8 strap of its rail, so that the strap's via stack
# lies under the pad and the bump's current goes down where it lands. A row
# whose pads would miss every M8 strap of their rail moves along the M9
# straps by the least distance that puts one 2 um inside the pad. In r16 the
# ground's rows missed theirs by 0.34 um: each ground bump then fed its
# other M8 strap through 9.5 um of M9 (6 mA on 2.4 ohm in the drop
# analysis), and the ground's drop was 3.51% against the supply's 1.64%.

set bump_pitch 50.0
set pad 16.0
set points_per_pad 5

read_db $::env(BUMP_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

proc straps {block net_name} {
    set dbu [$block getDbUnitsPerMicron]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "no supply net $net_name"
    }
    set found {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            if {[$box getDY] <= [$box getDX]} {
                error "$net_name: an M9 strap that is not upright"
            }
            lappend found [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
    if {[llength $found] == 0} {
        error "$net_name has no M9 strap"
    }
    return [lsort -real -index 0 -unique $found]
}

# Centres of a rail's straps across the die on a layer, as y in microns
proc cross_straps {block net_name layer} {
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            if {[$box getDX] <= [$box getDY]} {
                error "$net_name: an $layer strap that is not level"
            }
            lappend found [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
    }
    if {[llength $found] == 0} {
        error "$net_name has no $layer strap"
    }
    return [lsort -real -unique $found]
}

# A row's centre moved by the least distance that puts an M8 strap of its
# rail at least inset inside the pad
proc over_strap {y straps half inset} {
    set reach [expr {$half - $inset}]
    set best {}
    foreach strap $straps {
        if {abs($strap - $y) <= $reach} {
            return $y
        }
        set moved [expr {$strap + ($y > $strap ? $reach : -$reach)}]
        if {$best eq {} || abs($moved - $y) < abs($best - $y)} {
            set best $moved
        }
    }
    return $best
}

# Bumps sit on every second strap of their rail, 50 um apart along it. The
# ground's rows fall near halfway between the supply's.
set rows {VDD 0.25 VSS 0.75}
set sources {}
foreach {net row_phase} $rows {
    set lines {}
    set index 0
    set m8 [cross_straps $block $net M8]
    set moves {}
    foreach strap [straps $block $net] {
        lassign $strap x bottom top
        if {$index % 2 == [expr {$net eq "VDD" ? 0 : 1}]} {
            for {set row [expr {$die_bottom + $row_phase * $bump_pitch}]} {$row < $die_top} {set row [expr {$row + $bump_pitch}]} {
                set y [over_strap $row $m8 [expr {$pad / 2}] 2.0]
                dict set moves [format %.1f $row] [format %.2f [expr {$y - $row}]]
                for {set point 0} {$point < $points_per_pad} {incr point} {
                    set along [expr {$y - $pad / 2 + $pad * ($point + 0.5) / $points_per_pad}]
                    if {$along > $bottom && $along < $top} {
                        lappend lines [format {["M9", %.3f, %.3f]} $x $along]
                    }
                }
            }
        }
        incr index
    }
    if {[llength $lines] == 0} {
        error "no feed point for $net"
    }
    dict set sources $net $lines
    puts "$net: [llength $lines] feed points, rows moved (um): $moves"
}

set out [open $::env(BUMP_OUTPUT) w]
puts $out "# Bump feed points of the top's supply grid, written by scripts/bump_sources.tcl"
puts $out "# from the routed top. Regenerate it when the floorplan or the grid changes."
puts $out "\[power\]"
dict for {net lines} $sources {
    puts $out "sources.$net = \["
    puts $out "    [join $lines ",\n    "],"
    puts $out "\]"
}
close $out
