# Padding of the top clock's branches after the tree builder
#
# First the column buffers are padded to the latest column, then every
# branch in every column to the latest branch, which is the lanes' tap
# plus the lane's own insertion delay. A pad is a clock buffer just ahead of
# the branch's root. Arrivals are those of the slow corner, and the target
# stays that of the first round, so that a round that overshoots is taken
# back rather than followed.

set block [ord::get_db_block]
set ::pad_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set pad_delay 15.0

# Lane insertion delay, the mean of the shortest and longest clock path in
# the lane's slow view
set lane_insertion {}
foreach lib $::env(SLOW_LIB_FILES) {
    if {![regexp {astc_lane_(\d_\w+_)?slow\.lib$} $lib]} continue
    set file [open $lib]
    set text [read $file]
    close $file
    set clock_pin [string range $text [string first {pin("clk")} $text] end]
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $type]
        if {![regexp $pattern $clock_pin -> value]} {
            error "$lib: no $type on pin clk"
        }
        lappend lane_insertion $value
    }
}
if {[llength $lane_insertion] != 2} {
    error "no slow view of astc_lane in SLOW_LIB_FILES"
}
set ::lane_delay [expr {([lindex $lane_insertion 0] + [lindex $lane_insertion 1]) / 2.0}]
puts [format "lane insertion delay %.1f to %.1f ps, taken as %.1f" {*}$lane_insertion $::lane_delay]

set column_count 0
while {[$block findInst clk_column_$column_count] ne "NULL"} {
    incr column_count
}
if {$column_count == 0} {
    error "no column buffers: flow/scripts/top_cts_pre.tcl has not run"
}

# Sinks below a net, through the tree's buffers
proc sinks_below {net} {
    set found {}
    foreach pin [$net getITerms] {
        if {[$pin getIoType] ne "INPUT"} continue
        set master [[$pin getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            set output [[[$pin getInst] findITerm Y] getNet]
            if {$output ne "NULL"} {
                set found [concat $found [sinks_below $output]]
            }
        } else {
            lappend found $pin
        }
    }
    return $found
}

proc timing_pin {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "no timing pin $name"
    }
    return $pin
}

# Branch groups: name, root buffer, and the sinks whose mean arrival counts
set ::lane_timing [dict create]
foreach cell [get_cells -filter "ref_name == astc_lane" *] {
    foreach pin [get_pins -of_objects $cell] {
        if {[string match */clk [get_full_name $pin]]} {
            dict set ::lane_timing [sta::sta_to_db_pin $pin] $pin
        }
    }
}
set ::groups {}
for {set column 0} {$column < $column_count} {incr column} {
    set lanes [[[$block findInst clk_lanes_$column] findITerm Y] getNet]
    lappend ::groups [list lanes_$column $column [$block findInst clk_lanes_$column] [sinks_below $lanes]]
    set registers [[[$block findInst clk_registers_$column] findITerm Y] getNet]
    lappend ::groups [list registers_$column $column [$block findInst clk_registers_$column] [sinks_below $registers]]
    set ports [$block findInst clk_ports_$column]
    if {$ports ne "NULL"} {
        lappend ::groups [list ports_$column $column $ports [sinks_below [[$ports findITerm Y] getNet]]]
    }
    set gates [$block findInst clk_gates_$column]
    if {$gates ne "NULL"} {
        foreach pin [sinks_below [[$gates findITerm Y] getNet]] {
            set gate [$pin getInst]
            set gated [sinks_below [[$gate findITerm GCLK] getNet]]
            lappend ::groups [list [$gate getName] $column $gate $gated]
        }
    }
}

proc register_arrivals {} {
    set arrivals [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set arrivals [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

# Mean arrival of a group's registers, or for lanes of their registers
# behind the lane's insertion delay
proc group_arrival {group arrivals} {
    lassign $group name column root sinks
    set sum 0.0
    set count 0
    foreach pin $sinks {
        if {[dict exists $::lane_timing $pin]} {
            set sum [expr {$sum + [get_property [dict get $::lane_timing $pin] arrival_max_rise] + $::lane_delay}]
            incr count
        } elseif {[dict exists $arrivals $pin]} {
            set sum [expr {$sum + [dict get $arrivals $pin]}]
            incr count
        }
    }
    if {$count == 0} {
        error "clock branch $name reaches no register"
    }
    return [expr {$sum / $count}]
}

# Pads ahead of a root buffer's clock input, added or taken away to reach
# a count
proc set_pads {root count} {
    set block [ord::get_db_block]
    set input [expr {[string match ICG* [[$root getMaster] getName]] ? "CLK" : "A"}]
    set stem [$root getName]_pad
    set have 0
    while {[$block findInst ${stem}_$have] ne "NULL"} {
        incr have
    }
    lassign [$root getLocation] x y
    while {$have < $count} {
        set net [[$root findITerm $input] getNet]
        set output [odb::dbNet_create $block ${stem}_${have}_net]
        $output setSigType CLOCK
        set pad [odb::dbInst_create $block $::pad_master ${stem}_$have]
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        [$pad findITerm A] connect $net
        [$pad findITerm Y] connect $output
        [$root findITerm $input] connect $output
        incr have
    }
    while {$have > $count} {
        incr have -1
        set pad [$block findInst ${stem}_$have]
        set net [[$pad findITerm A] getNet]
        set output [[$pad findITerm Y] getNet]
        [$root findITerm $input] connect $net
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $output
    }
}

proc pad_count {root} {
    set count 0
    while {[[ord::get_db_block] findInst [$root getName]_pad_$count] ne "NULL"} {
        incr count
    }
    return $count
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Columns
for {set round 0} {$round < 3} {incr round} {
    set column_arrivals {}
    for {set column 0} {$column < $column_count} {incr column} {
        lappend column_arrivals [get_property [timing_pin clk_column_$column/Y] arrival_max_rise]
    }
    if {$round == 0} {
        set latest [tcl::mathfunc::max {*}$column_arrivals]
    }
    puts "column buffer arrivals (ps): [lmap value $column_arrivals {format %.1f $value}]"
    set changed 0
    for {set column 0} {$column < $column_count} {incr column} {
        set root [$block findInst clk_column_$column]
        set have [pad_count $root]
        set wanted [expr {max(0, $have + round(($latest - [lindex $column_arrivals $column]) / $pad_delay))}]
        if {$wanted != $have} {
            set_pads $root $wanted
            set changed 1
        }
    }
    if {!$changed} break
    estimate_parasitics -placement
}

# Branches
proc report_groups {label} {
    set arrivals [register_arrivals]
    puts $label
    puts [format "%-48s %6s %5s %9s" branch column pads arrival]
    foreach group $::groups {
        lassign $group name column root
        puts [format "%-48s %6d %5d %9.1f" $name $column [pad_count $root] [group_arrival $group $arrivals]]
    }
}
report_groups "clock branches before padding (ps, slow corner)"
# What every register and gate branch lacks goes ahead of the registers'
# trunk, so that paths between columns share it. The gates of a column share
# what their earliest one lacks beyond that, and each branch gets its own
# pads for the rest.
set register_root [$block findInst clk_registers_root]
for {set round 0} {$round < 4} {incr round} {
    set arrivals [register_arrivals]
    set values {}
    foreach group $::groups {
        lappend values [group_arrival $group $arrivals]
    }
    if {$round == 0} {
        set latest [tcl::mathfunc::max {*}$values]
    }
    set lacking {}
    set common {}
    foreach group $::groups value $values {
        set pads [expr {round(($latest - $value) / $pad_delay)}]
        lappend lacking $pads
        if {![string match lanes_* [lindex $group 0]] && ($common eq "" || $pads < $common)} {
            set common $pads
        }
    }
    set shared [lrepeat $column_count {}]
    foreach group $::groups pads $lacking {
        lassign $group name column root
        if {[string match ICG* [[$root getMaster] getName]]} {
            set rest [expr {$pads - $common}]
            if {[lindex $shared $column] eq "" || $rest < [lindex $shared $column]} {
                lset shared $column $rest
            }
        }
    }
    set changed 0
    if {$common != 0} {
        set_pads $register_root [expr {max(0, [pad_count $register_root] + $common)}]
        set changed 1
    }
    for {set column 0} {$column < $column_count} {incr column} {
        set root [$block findInst clk_gates_$column]
        if {$root ne "NULL" && [lindex $shared $column] ne "" && [lindex $shared $column] != 0} {
            set_pads $root [expr {max(0, [pad_count $root] + [lindex $shared $column])}]
            set changed 1
        }
    }
    foreach group $::groups pads $lacking {
        lassign $group name column root
        if {![string match lanes_* $name]} {
            set pads [expr {$pads - $common}]
        }
        if {[string match ICG* [[$root getMaster] getName]]} {
            set pads [expr {$pads - [lindex $shared $column]}]
        }
        set have [pad_count $root]
        set wanted [expr {max(0, $have + $pads)}]
        if {$wanted != $have} {
            set_pads $root $wanted
            set changed 1
        }
    }
    if {!$changed} break
    estimate_parasitics -placement
}
puts "registers' trunk delayed by [pad_count $register_root] pads"
report_groups "clock branches after padding (ps, slow corner)"
