# Clock pads for port registers that the tree clocks early
#
# Port budgets count from the mean clock arrival at the registers, and the
# plan holds port registers within 30 ps of it. Clock gates' branches are
# padded to the ungated registers first. The tree builder balances
# only its own sinks, so a chain end or an input register can come out
# 30 ps early (r16: a scan chain's first flop, -32.7 ps at SS). Such a
# register gets one clock buffer of about 15 ps for every 15 ps it is early
# beyond 10 ps, between its leaf net and its clock pin. A register more than
# 20 ps late moves to the nearest leaf net within 30 um, behind the same
# clock gate or none, whose registers are clocked within 8 ps of the mean (r16: the texel port's input registers,
# up to 27.5 ps late).

set pad_cell BUFx12f_ASAP7_75t_L
if {[info exists ::env(CLOCK_PAD_CELL)]} {
    set pad_cell $::env(CLOCK_PAD_CELL)
}
set pad_master [[ord::get_db] findMaster $pad_cell]
if {$pad_master eq "NULL"} {
    error "port_clock_balance: no cell $pad_cell"
}
set pad_delay 15.0
set pad_from 10.0
set block [ord::get_db_block]

proc register_arrivals {} {
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $latencies clk]} {
        error "port_clock_balance: no propagated arrival of clk at any register"
    }
    set arrivals {}
    dict for {pin corners} [dict get $latencies clk] {
        if {![dict exists $corners slow]} {
            error "port_clock_balance: no slow-corner arrival at [get_full_name $pin]"
        }
        dict set arrivals [get_full_name [$pin instance]] [expr {[dict get $corners slow] * 1e12}]
    }
    return $arrivals
}

# Arrivals grouped by a key of each register's clock net
proc arrivals_by {arrivals key} {
    set groups {}
    foreach pin [sta::all_registers -clock_pins] {
        set cell [$pin instance]
        set name [get_full_name $cell]
        if {![dict exists $arrivals $name]} continue
        set net [[[sta::sta_to_db_inst $cell] findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        dict lappend groups [{*}$key $net] [dict get $arrivals $name]
    }
    return $groups
}

proc net_name {net} {
    return [$net getName]
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The gate or port at the head of a clock net, through the tree's buffers
proc clock_source {net} {
    while {1} {
        if {[llength [$net getBTerms]] > 0} {
            return port
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {}} {
            return none
        }
        if {![string match {BUF*} [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return none
        }
    }
}

# Clock buffers ahead of an input pin, named from the running count
proc add_pads {block pin count x y} {
    for {set i 0} {$i < $count} {incr i} {
        set net [$pin getNet]
        set name port_clock_pad_$::port_clock_pads
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        set pad [odb::dbInst_create $block $::port_clock_pad_master $name]
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        [$pad findITerm A] connect $net
        [$pad findITerm Y] connect $output
        $pin connect $output
        incr ::port_clock_pads
    }
}
set ::port_clock_pad_master $pad_master
set ::port_clock_pads 0

# Gated branches first: the tree builder clocked the ungated registers, and
# with them every port register, about 15 ps after the gated ones (r16).
# Each clock gate whose registers come earlier than the ungated ones gets
# pads ahead of its clock pin.
set arrivals [register_arrivals]
set by_source [arrivals_by $arrivals clock_source]
if {![dict exists $by_source port]} {
    error "port_clock_balance: no register on the ungated clock"
}
set ungated [mean_of [dict get $by_source port]]
set gate_pads 0
dict for {source values} $by_source {
    if {$source in {port none}} continue
    set gate [$block findInst $source]
    set gap [expr {$ungated - [mean_of $values]}]
    set count [expr {int(round($gap / $pad_delay))}]
    if {$gate eq "NULL" || $count < 1} continue
    lassign [$gate getLocation] x y
    add_pads $block [$gate findITerm CLK] $count $x $y
    incr gate_pads $count
    puts [format "clock gate %s: registers %.1f ps before the ungated ones, %d pads" $source $gap $count]
}

set arrivals [register_arrivals]
set mean [mean_of [dict values $arrivals]]

# registers behind every port but the clock and the scan enable
set port_registers {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in {clk scan_en} || $direction ni {input output}} continue
    if {$direction eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        set instance [get_full_name $cell]
        if {[dict exists $arrivals $instance]} {
            dict set port_registers $instance [sta::sta_to_db_inst $cell]
        }
    }
}

# Leaf nets by the mean arrival of their registers, with their drivers
set leaves [arrivals_by $arrivals net_name]
set near_mean {}
dict for {name values} $leaves {
    set leaf_arrival [mean_of $values]
    if {abs($leaf_arrival - $mean) > 8.0} continue
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend near_mean [list $net {*}[[$iterm getInst] getLocation] [clock_source $net]]
        }
    }
}
set reach [expr {30 * [$block getDbUnitsPerMicron]}]

set padded 0
set pads 0
set moved 0
dict for {register inst} $port_registers {
    set offset [expr {[dict get $arrivals $register] - $mean}]
    if {$offset > 20.0} {
        lassign [$inst getLocation] x y
        set source [clock_source [[$inst findITerm CLK] getNet]]
        set best {}
        foreach candidate $near_mean {
            lassign $candidate net leaf_x leaf_y leaf_source
            if {$leaf_source ne $source} continue
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance <= $reach && ($best eq {} || $distance < [lindex $best 1])} {
                set best [list $net $distance]
            }
        }
        if {$best eq {}} {
            puts [format "port register %s late by %.1f ps, no leaf of its clock near the mean within 30 um" $register $offset]
            continue
        }
        set clock_pin [$inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect [lindex $best 0]
        puts [format "port register %s late by %.1f ps: moved to leaf %s" $register $offset [[lindex $best 0] getName]]
        incr moved
        continue
    }
    set count [expr {int(round((-$offset - $pad_from) / $pad_delay))}]
    if {$count < 1} continue

    lassign [$inst getLocation] x y
    add_pads $block [$inst findITerm CLK] $count $x $y
    incr pads $count
    puts [format "port register %s early by %.1f ps: %d clock pads" $register [expr {-$offset}] $count]
    incr padded
}
puts [format "port clock balance: %d pads at clock gates, mean arrival %.1f ps at SS, %d of %d port registers padded (%d pads), %d moved" \
    $gate_pads $mean $padded [dict size $port_registers] $pads $moved]
