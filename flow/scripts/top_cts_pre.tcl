# Top clock structure ahead of the tree builder
#
# The clock comes down from its port on the north edge to the middle of the
# spine and runs along its centre line in two trunks, one for the lanes and
# one for the top's registers.
# The lanes' trunk ends in a tap for the two lane clock pins of each lane
# column. The registers' trunk ends in a column buffer in the middle of each
# column, which drives the root of the column's register tree, the root of
# its port registers' tree and the root of its clock gates. The tree builder then builds the register trees and
# the gated trees only (CTS_ARGS -clk_nets), and
# flow/scripts/top_clock_balance.tcl pads the branches after it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc new_buffer {name master x y input output} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

# A net takes its driver's name with the suffix _net: Verilog has one name
# space for wires and instances.
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    return $net
}

# A run of buffers from one point to another along a line of equal y, one
# every 75 um at most, ending in the buffer named last
proc buffered_run {stem x_from x_to y input last_name} {
    set span [expr {abs($x_to - $x_from)}]
    set steps [expr {max(1, int(ceil($span / 75.0)))}]
    set net $input
    for {set step 1} {$step < $steps} {incr step} {
        set x [expr {$x_from + ($x_to - $x_from) * $step / $steps}]
        set output [new_net ${stem}_$step]
        new_buffer ${stem}_$step $::clock_master $x $y $net $output
        set net $output
    }
    set output [new_net $last_name]
    new_buffer $last_name $::clock_master $x_to $y $net $output
    return $output
}

set port [$block findBTerm clk]
set clock_net [$port getNet]
set port_box [$port getBBox]
set ::port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

# SRAM and lane clock pins leave the clock net. The SRAMs join the register
# tree after it is built, since the tree builder would clock them with the
# lanes, early against the registers that they talk to.
set ::sram_clock_pins {}
set lane_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match fakeram* $master] && $master ne "astc_lane"} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] ne $clock_net} {
        error "[$inst getName]: clock pin not on the clock net"
    }
    $pin disconnect
    if {$master eq "astc_lane"} {
        lappend lane_pins $pin
    } else {
        lappend ::sram_clock_pins $pin
    }
}

# Lane columns, west to east: the lanes' left edges, and the clock pins of
# the two lanes in each
set lefts {}
foreach pin $lane_pins {
    set left [microns [lindex [[$pin getInst] getLocation] 0]]
    if {[lsearch -real $lefts $left] < 0} {
        lappend lefts $left
    }
}
set lefts [lsort -real $lefts]
set lane_width [microns [[[[lindex $lane_pins 0] getInst] getMaster] getWidth]]
set column_count [llength $lefts]
if {2 * $column_count != [llength $lane_pins]} {
    error "[llength $lane_pins] lanes in $column_count columns"
}
set column_pins [lrepeat $column_count {}]
foreach pin $lane_pins {
    set column [lsearch -real $lefts [microns [lindex [[$pin getInst] getLocation] 0]]]
    lset column_pins $column [concat [lindex $column_pins $column] [list $pin]]
}

# Spine centre line, between the two rows' inner edges
set edges {}
foreach pin [lindex $column_pins 0] {
    set box [[$pin getInst] getBBox]
    lappend edges [microns [$box yMin]] [microns [$box yMax]]
}
set edges [lsort -real $edges]
set spine_middle [expr {([lindex $edges 1] + [lindex $edges 2]) / 2}]
set spine_top [lindex $edges 2]

# Sinks by column. A column reaches halfway into each channel, and the
# outer columns reach the core's edges.
set ::clock_columns [list]
for {set column 0} {$column < $column_count} {incr column} {
    lappend ::clock_columns [expr {[lindex $lefts $column] + $lane_width / 2}]
}
proc column_of {x} {
    set best 0
    for {set column 1} {$column < [llength $::clock_columns]} {incr column} {
        if {abs($x - [lindex $::clock_columns $column]) < abs($x - [lindex $::clock_columns $best])} {
            set best $column
        }
    }
    return $best
}
# Registers behind the resolve and block ports get a branch of their own
# in each column. Port budgets count from the mean clock arrival and the
# resolve port leaves a third of a cycle each way, so those registers need
# the mean within a few ps. Inside a column's register tree the resolve
# registers fell on several leaves 40 ps apart at SS (r16c, global route),
# and hold repair stopped at -19.2 ps on the late ones while setup failed on
# the early ones. Scan ports keep their registers in the column's tree:
# their chain ends lie far apart, and in the port branch one shared a leaf
# with a resolve register 53 um away, 54 ps after the mean (r18's second
# tree).
set ::port_registers {}
foreach port [get_ports {rsv_* blk_*}] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    if {$direction eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        dict set ::port_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
    }
}

set column_registers [lrepeat $column_count {}]
set column_ports [lrepeat $column_count {}]
set column_gates [lrepeat $column_count {}]
foreach pin [$clock_net getITerms] {
    if {[$pin getIoType] ne "INPUT"} continue
    set inst [$pin getInst]
    set column [column_of [microns [lindex [$inst getLocation] 0]]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lset column_gates $column [concat [lindex $column_gates $column] [list $pin]]
    } elseif {[dict exists $::port_registers [$inst getName]]} {
        lset column_ports $column [concat [lindex $column_ports $column] [list $pin]]
    } else {
        lset column_registers $column [concat [lindex $column_registers $column] [list $pin]]
    }
}

# Two trunks leave the root and run side by side: the lanes' and the
# registers'. Each has a buffer in the middle of the die, runs to each side's
# middle column, and from there to its buffer in each column. The registers' trunk
# is delayed at its root, so that every path between top registers in two
# columns shares that delay.
proc trunk {stem input y ends} {
    set middle [expr {([lindex $::clock_columns 0] + [lindex $::clock_columns end]) / 2}]
    set centre [buffered_run ${stem}_feed $::port_x $middle $y $input ${stem}_centre]
    set column_count [llength $::clock_columns]
    set half [expr {$column_count / 2}]
    set nets {}
    foreach side [list [list west 0 $half] [list east $half $column_count]] {
        lassign $side name first after
        set side_middle [expr {([lindex $::clock_columns $first] + [lindex $::clock_columns [expr {$after - 1}]]) / 2}]
        set side_net [buffered_run ${stem}_$name $middle $side_middle $y $centre ${stem}_${name}_node]
        for {set column $first} {$column < $after} {incr column} {
            set x [lindex $ends $column]
            if {abs($x - $side_middle) < 1.0} {
                set net [new_net ${stem}_$column]
                new_buffer ${stem}_$column $::clock_master $x $y $side_net $net
            } else {
                set net [buffered_run ${stem}_${column}_run $side_middle $x $y $side_net ${stem}_$column]
            }
            lappend nets $net
        }
    }
    return $nets
}

# The root sits at the spine's north edge below the port, which comes down
# the channel between the two middle lane columns.
set root [new_net clk_root]
new_buffer clk_root $::clock_master $::port_x [expr {$spine_top - 2}] $clock_net $root
set register_root [new_net clk_registers_root]
new_buffer clk_registers_root $::clock_master $::port_x [expr {$spine_top - 4}] $root $register_root

set lane_ends {}
foreach pins $column_pins {
    lappend lane_ends [microns [lindex [[[lindex $pins 0] getBBox] xMin]]]
}
set lane_nets [trunk clk_lanes $root [expr {$spine_middle + 1}] $lane_ends]
set column_nets [trunk clk_column $register_root [expr {$spine_middle - 1}] $::clock_columns]

for {set column 0} {$column < $column_count} {incr column} {
    set x [lindex $::clock_columns $column]
    set column_net [lindex $column_nets $column]
    foreach pin [lindex $column_pins $column] {
        $pin connect [lindex $lane_nets $column]
    }

    set register_net [new_net clk_registers_$column]
    new_buffer clk_registers_$column $::clock_master [expr {$x + 2}] $spine_middle $column_net $register_net
    foreach pin [lindex $column_registers $column] {
        $pin connect $register_net
    }

    if {[llength [lindex $column_ports $column]] > 0} {
        set port_net [new_net clk_ports_$column]
        new_buffer clk_ports_$column $::clock_master [expr {$x + 4}] $spine_middle $column_net $port_net
        foreach pin [lindex $column_ports $column] {
            $pin connect $port_net
        }
    }

    if {[llength [lindex $column_gates $column]] > 0} {
        set gate_net [new_net clk_gates_$column]
        new_buffer clk_gates_$column $::clock_master [expr {$x - 2}] $spine_middle $column_net $gate_net
        foreach pin [lindex $column_gates $column] {
            $pin connect $gate_net
        }
    }
    puts [format "column %d at x %.1f: %d registers, %d port registers, %d clock gates, lanes at x %.1f" $column $x \
        [llength [lindex $column_registers $column]] [llength [lindex $column_ports $column]] \
        [llength [lindex $column_gates $column]] [lindex $lane_ends $column]]
}

# The tree builder builds the register trees and every gated tree.
set tree_nets {}
for {set column 0} {$column < $column_count} {incr column} {
    lappend tree_nets [[[[$block findInst clk_registers_$column] findITerm Y] getNet] getName]
    set ports [$block findInst clk_ports_$column]
    if {$ports ne "NULL"} {
        lappend tree_nets [[[$ports findITerm Y] getNet] getName]
    }
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
# The names go over as one plain string, since a Tcl list would escape
# the backslashes in them.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "]]]
puts "SRAM clock pins taken off the clock net: [llength $::sram_clock_pins]"
puts "tree builder nets: [llength $tree_nets]"
