# usage: FLAT_MODE=func|shift FLAT_CORNER=slow|fast FLAT_TOP_NETLIST=v FLAT_LANE_NETLIST=v [FLAT_TOP_SPEF=spef FLAT_LANE_SPEF=spef] FLAT_WORK=dir sta -no_init -exit scripts/flat_timing.tcl

# One mode at one corner, as sign-off times them, but with the lanes read
# as netlists, so that paths into, out of and inside every lane copy are
# timed against the top's clock tree. Results go out as RESULT lines.

set root [file normalize [file join [file dirname [info script]] ..]]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set work $::env(FLAT_WORK)
set top_netlist $::env(FLAT_TOP_NETLIST)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set lane_spef [expr {[info exists ::env(FLAT_LANE_SPEF)] ? $::env(FLAT_LANE_SPEF) : ""}]
set parasitics [expr {$top_spef ne "" || $lane_spef ne ""}]

proc stop {message} {
    puts "ERROR: $message"
    exit 1
}

set sdc $root/constraints/astc_encoder.$mode.sdc
set inputs [list $sdc $top_netlist $lane_netlist]
if {$parasitics} {
    lappend inputs $top_spef $lane_spef
}
foreach file $inputs {
    if {$file eq "" || ![file readable $file]} {
        stop "missing input '$file'"
    }
}

# libraries as the flow's corner lists give them, LVT first
switch $corner {
    slow { set process SS }
    fast { set process FF }
    default { stop "unknown corner $corner" }
}
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {L R SL} {
    lappend libraries \
        $library/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz \
        $library/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
        $library/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz \
        $library/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz \
        $library/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
lappend libraries $library/fakeram_256x128.lib $library/fakeram7_256x32.lib

# The ICG's falling CLK arc carries a 'when' of ENA | SE. With SE held at 1
# in shift mode, OpenSTA then drops the default arc, and with it every edge
# through the gate. A copy without that condition keeps the gated registers
# timed.
file mkdir $work/liberty
foreach file $libraries {
    if {![file readable $file]} {
        stop "missing library $file"
    }
    if {[string match *_SEQ_* [file tail $file]]} {
        set channel [open $file]
        set text [read $channel]
        close $channel
        set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {$count == 0} {
            stop "no clock gate condition found in $file"
        }
        set file $work/liberty/[file tail $file]
        set channel [open $file w]
        puts -nonewline $channel $text
        close $channel
    }
    read_liberty $file
}

# netlists
read_verilog $top_netlist
read_verilog $lane_netlist
link_design astc_encoder

set lanes {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "astc_lane"} {
        lappend lanes [get_full_name $cell]
    }
}
set scan_inputs [llength [get_ports scan_in*]]
if {[llength $lanes] == 0 || 2 * [llength $lanes] != $scan_inputs} {
    stop "[llength $lanes] lane instances for $scan_inputs scan inputs"
}
puts "Lanes: [llength $lanes]"

# parasitics
if {$parasitics} {
    read_spef $top_spef
    foreach lane $lanes {
        read_spef -path $lane $lane_spef
    }
    report_parasitic_annotation -report_unannotated > $work/annotation.$mode.$corner.rpt
    set channel [open $work/annotation.$mode.$corner.rpt]
    set annotation [read $channel]
    close $channel
    # Drivers are listed one space in under each heading, with a partly
    # annotated driver's missing loads two spaces in. A driver with no load
    # (a spare tie cell) has no wire to extract, so it is counted apart.
    set section ""
    array set listed {}
    foreach line [split $annotation \n] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
            set expected($section) $count
            set listed($section) {}
        } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
            lappend listed($section) $name
        }
    }
    set unannotated 0
    set unloaded 0
    foreach section {unannotated "partially unannotated"} {
        if {![info exists expected($section)] || [llength $listed($section)] != $expected($section)} {
            stop "no complete '$section' section in $work/annotation.$mode.$corner.rpt"
        }
        foreach name $listed($section) {
            set loads 1
            set pin [get_pins -quiet $name]
            set net NULL
            if {[llength $pin] == 1} {
                set net [$pin net]
            }
            if {[llength $pin] == 1 && ($net eq "NULL" || $net eq "")} {
                set loads 0
            } elseif {[llength $pin] == 1} {
                set loads 0
                set connected [$net connected_pin_iterator]
                while {[$connected has_next]} {
                    if {[[$connected next] is_load]} {
                        incr loads
                    }
                }
                $connected finish
            }
            if {$loads} {
                incr unannotated
            } else {
                incr unloaded
            }
        }
    }
    puts "Unannotated drivers without a load: $unloaded"
    puts "RESULT $mode $corner unannotated $unannotated"
} else {
    puts "RESULT $mode $corner unannotated none-read"
}

# Constraints, with scan_en held by the mode. A dry run reads netlists
# from before the clock tree, so its clocks stay ideal.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built $parasitics
# The port budgets count from the register nearest the clock's mean
# arrival (at_mean_arrival, from sign-off's clock arrival helper). Sign-off
# and the hand-off constraints read the lanes as timing views, so that only
# the top's own registers are the clock's sinks there. Read flat, every
# lane register would count into the mean and could be the reference: in
# r23e it was a lane's register, and scan_in[15] missed hold by 4.3 ps at
# SS against another budget than sign-off's. The constraints are read from
# a copy that, once the helper is sourced, leaves the registers inside the
# lanes out of the sinks.
set channel [open $sdc]
set text [read $channel]
close $channel
set sinks $work/top_sinks.$mode.$corner.tcl
set count [regsub -all -line {^source /opt/signoff/sdc\.tcl$} $text "&\nsource $sinks" text]
if {$count != 1} {
    stop "$sdc sources the clock arrival helper $count times, not once"
}
set ::flat_lanes $lanes
set ::flat_lane_sinks 0
set channel [open $sinks w]
puts $channel {
if {[info commands ::clock_arrival::all_latencies] ne ""} {
    rename ::clock_arrival::all_latencies {}
}
rename ::clock_arrival::latencies ::clock_arrival::all_latencies
proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    set ::flat_lane_sinks 0
    dict for {clock pins} [all_latencies $skip] {
        dict for {pin corners} $pins {
            set name [sta::get_full_name $pin]
            set inside 0
            foreach lane $::flat_lanes {
                if {[string first "$lane/" $name] == 0} {
                    set inside 1
                    break
                }
            }
            if {$inside} {
                incr ::flat_lane_sinks
            } else {
                dict set found $clock $pin $corners
            }
        }
    }
    return $found
}
}
close $channel
set flat_sdc $work/$mode.$corner.sdc
set channel [open $flat_sdc w]
puts -nonewline $channel $text
close $channel
read_sdc $flat_sdc
if {$parasitics} {
    set references [array names ::clock_arrival::chosen]
    if {[llength $references] == 0 || $::flat_lane_sinks == 0} {
        stop "no port reference register was chosen, or no lane register was left out of the sinks ($::flat_lane_sinks)"
    }
    foreach key $references {
        puts "RESULT $mode $corner reference [lindex [split $key ,] 1] (lane registers left out: $::flat_lane_sinks)"
    }
}
if {$parasitics} {
    set_propagated_clock [all_clocks]
}

# worst paths
set checks [expr {$corner eq "slow" ? {setup hold} : {hold}}]
foreach check $checks {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts "RESULT $mode $corner $check none"
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts "RESULT $mode $corner $check [format %.1f $slack] $endpoint"
    report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pins} -digits 1 > $work/$check.$mode.$corner.rpt
}
