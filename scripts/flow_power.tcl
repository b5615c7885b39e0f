# Lane power on a placed or clock-tree database, with the workload's activity

suppress_message STA 1212
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(DATABASE)

# constraints
set tree_built [expr {$::env(STAGE) eq "4_cts"}]
set ::clock_tree_built $tree_built
read_sdc $::env(SDC_FILE)
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# parasitics
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# ports
read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)

# RTL activity by flat name
# read_saif matches the ports only, because the database is flat and its
# registers are named after the RTL signal plus a suffix. Every other bit is
# read here and matched by name.
set scope [split $::env(ACTIVITY_SCOPE) /]
set depth [llength $scope]
set path {}
set groups {}
set units {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15}
set file [open $::env(ACTIVITY)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*\((\S+)\s+\(T0 \d+\)\s+\(T1 (\d+)\).*\(TC (\d+)\)} $line -> name high toggles]} {
        if {[lrange $path 0 $depth-1] eq $scope} {
            set key [join [concat [lrange $path $depth end] [list [string map {\\ {}} $name]]] .]
            set activity($key) [list $toggles $high]
        }
    } elseif {[regexp {^\s*\(INSTANCE\s+(\S+)\s*$} $line -> name]} {
        lappend groups instance
        lappend path [string map {\\ {}} $name]
    } elseif {[regexp {^\s*\(NET\s*$} $line]} {
        lappend groups net
    } elseif {[regexp {^\s*\)\s*$} $line]} {
        if {[lindex $groups end] eq "instance"} {
            set path [lrange $path 0 end-1]
        }
        set groups [lrange $groups 0 end-1]
    } elseif {[regexp {^\s*\(TIMESCALE\s+(\d+)\s*(\w+)\s*\)} $line -> multiplier unit]} {
        set timescale [expr {$multiplier * [dict get $units $unit]}]
    } elseif {[regexp {^\s*\(DURATION\s+(\d+)\s*\)} $line -> value]} {
        set duration $value
    }
}
close $file
if {![info exists duration] || ![info exists timescale] || $duration == 0} {
    puts "Error: $::env(ACTIVITY) has no duration or timescale"
    exit 1
}
set seconds [expr {$duration * $timescale}]
puts [format "activity: %d bits under %s over %.3f ns" [array size activity] $::env(ACTIVITY_SCOPE) [expr {$seconds * 1e9}]]

# packed arrays
# The synthesis front end packs some unpacked arrays into one vector, with
# element 0 at the top, so those bits are found by their place in the vector.
foreach key [array names activity {*\]\[*\]}] {
    if {![regexp {^(.*)\[(\d+)\]\[(\d+)\]$} $key -> vector element bit]} {
        continue
    }
    if {![info exists elements($vector)] || $element >= $elements($vector)} {
        set elements($vector) [expr {$element + 1}]
    }
    if {![info exists width($vector)] || $bit >= $width($vector)} {
        set width($vector) [expr {$bit + 1}]
    }
}

proc rtl_activity {name} {
    global activity elements width
    if {[info exists activity($name)]} {
        return $activity($name)
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> vector bit] && [info exists width($vector)]} {
        set element [expr {$elements($vector) - 1 - $bit / $width($vector)}]
        set key "$vector\[$element\]\[[expr {$bit % $width($vector)}]\]"
        if {[info exists activity($key)]} {
            return $activity($key)
        }
    }
    return {}
}

proc annotate {pin name inverted} {
    global duration seconds annotated_pin
    set found [rtl_activity $name]
    if {$found eq "" || [info exists annotated_pin($pin)]} {
        return 0
    }
    lassign $found toggles high
    set duty [expr {double($high) / $duration}]
    if {$inverted} {
        set duty [expr {1.0 - $duty}]
    }
    sta::set_power_pin_activity $pin [expr {$toggles / $seconds}] $duty
    set annotated_pin($pin) 1
    return 1
}

proc plain_name {object} {
    string map {\\ {}} [get_full_name $object]
}

# registers
# The scan flops have QN alone, so their duty is the complement of the RTL bit.
set registers [all_registers -cells]
set registers_annotated 0
foreach register $registers {
    regsub {\$_[A-Z0-9_]+$} [plain_name $register] {} name
    set hits 0
    foreach pin [get_pins -of_objects $register -filter "direction == output"] {
        incr hits [annotate $pin $name [string match *N [get_property $pin lib_pin_name]]]
    }
    if {$hits} {
        incr registers_annotated
    }
}

# clock gates
# Each gate is the cell inside a clock_gate wrapper, whose output is gated_clk.
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
set gates_annotated 0
foreach gate $gates {
    regsub {\.[^.]+$} [plain_name $gate] {.gated_clk} name
    foreach pin [get_pins -of_objects $gate -filter "direction == output"] {
        incr gates_annotated [annotate $pin $name 0]
    }
}

# named nets
set nets [get_nets -hierarchical *]
set nets_named 0
set nets_annotated 0
foreach net $nets {
    set name [plain_name $net]
    if {[rtl_activity $name] eq ""} {
        continue
    }
    incr nets_named
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
        incr nets_annotated [annotate $pin $name 0]
    }
}

# coverage
proc share {part whole} {
    format "%d of %d (%.1f%%)" $part $whole [expr {$whole ? 100.0 * $part / $whole : 0.0}]
}
puts "registers with activity: [share $registers_annotated [llength $registers]]"
puts "clock gates with activity: [share $gates_annotated [llength $gates]]"
puts "named nets with activity: $nets_annotated drivers, [share $nets_named [llength $nets]] nets"
report_activity_annotation

# Below 90% the power would rest on the tool's defaults rather than the
# workload, so stop.
if {$registers_annotated < 0.9 * [llength $registers] || $gates_annotated < 0.9 * [llength $gates]} {
    puts "Error: too few registers or clock gates matched the activity under $::env(ACTIVITY_SCOPE)"
    exit 1
}

# power
report_power
set scene [sta::cmd_scene]
# design_power gives internal, switching, leakage and total for the whole
# design and then for each group.
set powers [sta::design_power $scene]
puts [format "power_mw total %.3f clock %.3f sequential %.3f combinational %.3f leakage %.3f" \
    [expr {[lindex $powers 3] * 1e3}] [expr {[lindex $powers 15] * 1e3}] \
    [expr {[lindex $powers 7] * 1e3}] [expr {[lindex $powers 11] * 1e3}] \
    [expr {[lindex $powers 2] * 1e3}]]

# instances
set table [open $::env(OUT_DIR)/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    puts $table [join [list [plain_name $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]] \t]
}
close $table
