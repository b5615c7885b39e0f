# SRAM clock pins on the register tree
#
# Each SRAM clock pin joins the leaf net of the nearest register whose clock
# passes no clock gate, so that the SRAM is clocked with the registers
# around it. A leaf below a gate would clock the SRAM only while that gate
# is open.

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

proc connect_sram_clocks {block pins} {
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
        if {[$pin getNet] ne $net} {
            $pin connect $net
            incr moved
        }
        puts [format "%s clk on %s, %.1f um from %s" [[$pin getInst] getName] [$net getName] \
            [expr {double($best) / [$block getDbUnitsPerMicron]}] [[$nearest getInst] getName]]
    }
    return $moved
}
