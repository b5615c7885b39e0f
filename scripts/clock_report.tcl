# usage: CLOCK_DESIGN=astc_lane|astc_encoder [CLOCK_ODB=db.odb [CLOCK_SPEF=db.spef]] [CLOCK_LANE_LIBS=dir] openroad -exit -no_init scripts/clock_report.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(CLOCK_DESIGN)] || ![info exists ::env(FLOW_HOME)]} {
    puts "ERROR: CLOCK_DESIGN and FLOW_HOME must be set"
    puts "clock_report: FAIL"
    exit 1
}
set design $::env(CLOCK_DESIGN)
set variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "base"}]
set results $root/build/flow/results/asap7/$design/$variant
if {[info exists ::env(CLOCK_ODB)]} {
    set odb $::env(CLOCK_ODB)
    set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
} else {
    set odb $results/6_final.odb
    set spef $results/6_final.spef
}
set output $root/build/clock_report/$design.txt
set limit_ps 30.0
set errors 0

proc finish {passed} {
    global design
    puts "clock_report $design: [expr {$passed ? "PASS" : "FAIL"}]"
    exit [expr {!$passed}]
}

proc stop {message} {
    puts "ERROR: $message"
    finish 0
}

# Port registers judged against the mean: the resolve and block ports at
# the top, every port but the clock and the scan enable at the lane.
switch $design {
    astc_encoder { set judged {rsv_* blk_*} }
    astc_lane { set judged {*} }
    default { stop "unknown design '$design'" }
}
set sdc $root/constraints/$design.func.sdc
set inputs [list $odb $sdc]
if {$spef ne ""} {
    lappend inputs $spef
}
foreach file $inputs {
    if {![file readable $file]} {
        stop "missing input '$file'"
    }
}

# libraries, both corners in one session
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set library $platform/lib/NLDM
set lane_default $root/build/flow/results/asap7/astc_lane/[expr {[info exists ::env(LANE_VARIANT)] ? $::env(LANE_VARIANT) : $variant}]
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    set files {}
    foreach vt {L R SL} {
        lappend files \
            $library/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz \
            $library/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
            $library/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz \
            $library/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz \
            $library/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
    }
    if {$design eq "astc_encoder"} {
        lappend files $library/fakeram_256x128.lib $library/fakeram7_256x32.lib
        set lane_libs $lane_default
        if {[info exists ::env(CLOCK_LANE_LIBS)]} {
            set lane_libs $::env(CLOCK_LANE_LIBS)
        }
        lappend files $lane_libs/astc_lane_$corner.lib
    }
    foreach file $files {
        if {![file readable $file]} {
            stop "missing library $file"
        }
        read_liberty -corner $corner $file
    }
}

read_db $odb

# The tree must exist: a clock buffer or inverter between the port and the registers
set tree_cells 0
# Output pins that drive the tree's nets, kept without backslashes because
# the annotation report escapes brackets in names and get_full_name does not
set tree_drivers [dict create clk 1]
foreach cell [get_fanout -from [get_ports clk] -only_cells -flat] {
    set type [get_property $cell ref_name]
    if {[regexp {^(BUF|INV|CKINVDC|HB)} $type]} {
        incr tree_cells
    }
    if {[regexp {^(BUF|INV|CKINVDC|HB|ICG)} $type]} {
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set net [$pin net]
            if {$net ne "NULL" && $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                dict set tree_drivers [string map {\\ {}} [get_full_name $pin]] 1
            }
        }
    }
}
if {$tree_cells == 0} {
    stop "no clock buffer between clk and its registers: the database is from before the tree"
}
puts "Clock tree cells: $tree_cells"

# parasitics
if {$spef ne ""} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    puts "Parasitics: $spef"

    # A tree net missing from the SPEF would be timed with no wire at all
    set annotation [file rootname $output].annotation.rpt
    file mkdir [file dirname $annotation]
    report_parasitic_annotation -report_unannotated > $annotation
    set channel [open $annotation]
    set listed [read $channel]
    close $channel
    if {![regexp -line {^Found \d+ unannotated drivers} $listed]} {
        stop "no annotation report in $annotation"
    }
    set bare 0
    foreach line [split $listed \n] {
        if {[regexp {^ (\S+)$} $line -> name] && [dict exists $tree_drivers [string map {\\ {}} $name]]} {
            incr bare
        }
    }
    if {$bare} {
        stop "$bare clock tree nets have no parasitics in $spef, see $annotation"
    }
} else {
    source $root/flow/scripts/layer_rc.tcl
    estimate_parasitics -placement
    puts "Parasitics: estimated from placement (no SPEF given)"
}

# functional constraints after the tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Arrival at every register clock pin, midway between early and late, as
# the constraints' port budgets count it
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $latencies clk]} {
    stop "no propagated arrival of clk at any register"
}
set arrivals {}
dict for {pin corners} [dict get $latencies clk] {
    set name [get_full_name [$pin instance]]
    dict for {corner seconds} $corners {
        dict set arrivals $corner $name [expr {$seconds * 1e12}]
    }
}
foreach corner {slow fast} {
    if {![dict exists $arrivals $corner]} {
        stop "no arrivals at the $corner corner"
    }
}

# insertion delay and skew
set lines {}
lappend lines [format "%-9s %-5s %9s %8s %8s %8s %8s" insertion corner registers min_ps mean_ps max_ps skew_ps]
foreach corner {slow fast} {
    set values [dict values [dict get $arrivals $corner]]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean($corner) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend lines [format "%-9s %-5s %9d %8.1f %8.1f %8.1f %8.1f" insertion $corner [llength $values] $low $mean($corner) $high [expr {$high - $low}]]
}

# Registers behind each port, by port group
set groups {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name eq "clk" || $name eq "scan_en" || $direction ni {input output}} continue
    set matched 0
    foreach pattern $judged {
        if {[string match $pattern $name]} {
            set matched 1
        }
    }
    regsub {\[\d+\]$} $name {} base
    set group [expr {[regexp {^([a-z]+_)} $base -> prefix] ? $prefix : $base}]
    if {$direction eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
    }
    set registers {}
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set instance [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $arrivals slow $instance]} {
            lappend registers $instance
        }
    }
    if {[llength $registers] == 0} {
        if {$matched} {
            puts "ERROR: port $name reaches no register"
            incr errors
        }
        continue
    }
    dict set groups $group judged $matched
    foreach register $registers {
        dict set groups $group registers $register 1
    }
}
if {[dict size $groups] == 0} {
    stop "no port reaches a register"
}

# offsets from the mean, worst by magnitude
lappend lines [format "%-9s %-5s %9s %8s %8s  %s" port corner registers worst_ps limit_ps register]
dict for {group entry} $groups {
    set registers [dict keys [dict get $entry registers]]
    set judged_group [dict get $entry judged]
    foreach corner {slow fast} {
        set worst 0.0
        set worst_register ""
        foreach register $registers {
            set offset [expr {[dict get $arrivals $corner $register] - $mean($corner)}]
            if {$worst_register eq "" || abs($offset) > abs($worst)} {
                set worst $offset
                set worst_register $register
            }
        }
        set limit [expr {$judged_group ? [format %.1f $limit_ps] : "-"}]
        lappend lines [format "%-9s %-5s %9d %8.1f %8s  %s" $group $corner [llength $registers] $worst $limit $worst_register]
        if {$judged_group && abs($worst) > $limit_ps} {
            puts "ERROR: $group registers at $corner: $worst_register is [format %.1f $worst] ps from the mean"
            incr errors
        }
    }
}

puts [join $lines \n]
file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join $lines \n]
close $channel
finish [expr {$errors == 0}]
