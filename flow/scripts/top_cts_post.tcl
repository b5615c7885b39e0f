# Each SRAM clock pin joins the leaf net of the nearest register, so that the
# SRAM is clocked with the registers around it. The branches are padded and
# timing is repaired after that.

set block [ord::get_db_block]

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set registers {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend registers [$inst findITerm CLK]
    }
}

foreach pin $::sram_clock_pins {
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
    $pin connect $net
    puts [format "%s clk joins %s, %.1f um from %s" [[$pin getInst] getName] [$net getName] \
        [expr {double($best) / [$block getDbUnitsPerMicron]}] [[$nearest getInst] getName]]
}

source $::env(FLOW_DIR)/scripts/top_clock_balance.tcl
source $::env(FLOW_DIR)/scripts/cts_repair.tcl
