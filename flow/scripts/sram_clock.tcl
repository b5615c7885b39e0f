# SRAM clock pins on the register tree
#
# Each SRAM clock pin joins the leaf level of the nearest register whose
# clock passes no clock gate, so that the SRAM is clocked with the registers
# around it: on that register's leaf net, or (at the tree step) on a leaf
# buffer of its own beside that leaf's. A leaf below a gate would clock the
# SRAM only while that gate is open.

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Follows a clock net up through buffers and inverters to the port or to a
# clock gate.
proc clock_is_gated {net} {
    global gated_nets
    set name [$net getName]
    if {[info exists gated_nets($name)]} {
        return $gated_nets($name)
    }
    set gated 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "NULL"} {
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
        } else {
            set input [$driver findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                error "clock net $name: driver [$driver getName] ($master) has no input A"
            }
            set gated [clock_is_gated [$input getNet]]
        }
    }
    set gated_nets($name) $gated
    return $gated
}

# With own_master, each SRAM clock pin gets a leaf buffer of that master of
# its own, 2 um left of the pin (the macros' pins lie on their left edge)
# and fed by the net that feeds the nearest register's leaf buffer, so that
# the SRAM is clocked at that leaf's level without loading it. An SRAM clock pin is 25 fF in its Liberty, more than
# 32 registers' clock pins together: in r33's top the leaf that clocked
# u_probe.u_shortlist.g_bank[0] beside 32 registers read 70.8 ps of clock
# slew at TT in sign-off, against its 60 ps.
proc connect_sram_clocks {block pins {own_master NULL}} {
    set registers {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock [$inst findITerm CLK]
        if {[$clock getNet] ne "NULL" && ![clock_is_gated [$clock getNet]]} {
            lappend registers $clock
        }
    }
    set moved 0
    foreach pin $pins {
        lassign [pin_centre $pin] x y
        set nearest NULL
        set best 0
        foreach register $registers {
            lassign [pin_centre $register] register_x register_y
            set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
            if {$nearest eq "NULL" || $distance < $best} {
                set nearest $register
                set best $distance
            }
        }
        set net [$nearest getNet]
        if {$own_master ne "NULL"} {
            set feed [leaf_feed $net]
            set sram [$pin getInst]
            regsub -all {[^A-Za-z0-9_]} leaf_clock_[$sram getName] _ leaf_name
            set leaf_net [odb::dbNet_create $block ${leaf_name}_net]
            $leaf_net setSigType CLOCK
            set buffer [odb::dbInst_create $block $own_master $leaf_name]
            $buffer setLocation [expr {int($x) - 2 * [$block getDbUnitsPerMicron]}] [expr {int($y)}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $leaf_net
            $pin connect $leaf_net
            incr moved
            puts [format "%s clk on a leaf buffer of its own from %s, beside the leaf %s" [$sram getName] \
                [$feed getName] [$net getName]]
            continue
        }
        if {[$pin getNet] ne $net} {
            $pin connect $net
            incr moved
        }
        puts [format "%s clk on %s, %.1f um from %s" [[$pin getInst] getName] [$net getName] \
            [expr {double($best) / [$block getDbUnitsPerMicron]}] [[$nearest getInst] getName]]
    }
    return $moved
}

# The net that feeds the buffer that drives a leaf net
proc leaf_feed {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set input [[$iterm getInst] findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                error "leaf net [$net getName]: its driver [[$iterm getInst] getName] has no input A"
            }
            return [$input getNet]
        }
    }
    error "leaf net [$net getName] has no driver"
}
