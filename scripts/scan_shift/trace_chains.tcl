# usage: DESIGN=name NETLISTS="top.v [block.v ...]" CHAINS=out.txt openroad -exit -no_init trace_chains.tcl

# The netlists are linked flat, so a chain of the top runs straight through
# the lane's own flops. Every SDFH flop inverts (QN only).

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram7_256x32} {
    read_lef $platform/lef/$sram.lef
}

foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(DESIGN)
set block [ord::get_db_block]

# Drivers of a net: cell outputs and input ports
proc driver_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr count
        }
    }
    return $count
}

# Chain sinks reached from a net through buffers and inverters, as
# {kind iterm-or-bterm inversions}. Other loads are functional and ignored.
# A net with a second driver is returned as a sink of kind 'contention'.
proc chain_sinks {net inversions} {
    if {[driver_count $net] != 1} {
        return [list [list contention $net $inversions]]
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^SDFH} $master] && $pin eq "SI"} {
            lappend sinks [list flop $iterm $inversions]
        } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend sinks {*}[chain_sinks $next $inversions]
            }
        } elseif {[regexp {^(INV|CKINVDC)} $master] && $pin eq "A"} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend sinks {*}[chain_sinks $next [expr {$inversions + 1}]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
            lappend sinks [list port $bterm $inversions]
        }
    }
    return $sinks
}

proc sink_name {sink} {
    lassign $sink kind object
    if {$kind eq "port"} {
        return [$object getName]
    }
    if {$kind eq "contention"} {
        return "net [$object getName] with [driver_count $object] drivers"
    }
    return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

# scan inputs in index order
set inputs {}
set outputs 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend inputs [list $index $bterm]
    } elseif {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
        incr outputs
    }
}
set inputs [lsort -integer -index 0 $inputs]

set errors 0
set chained 0
array set visited {}
set report [open $::env(CHAINS) w]
foreach entry $inputs {
    lassign $entry index bterm
    set net [$bterm getNet]
    set flops {}
    set inversions 0
    set result ""
    while {$result eq ""} {
        if {$net eq "NULL"} {
            set result "unconnected after [llength $flops] flops"
            break
        }
        set sinks [chain_sinks $net 0]
        if {[llength $sinks] == 1 && [lindex $sinks 0 0] eq "contention"} {
            set result "meets [sink_name [lindex $sinks 0]] after [llength $flops] flops"
            break
        }
        if {[llength $sinks] != 1} {
            set names [lmap sink $sinks {sink_name $sink}]
            set result "net [$net getName] reaches [llength $sinks] chain sinks after [llength $flops] flops: $names"
            break
        }
        lassign [lindex $sinks 0] kind object path_inversions
        incr inversions $path_inversions
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$index\]"} {
                set result "ends on [$object getName]"
            } else {
                set result ok
            }
            break
        }
        set inst [$object getInst]
        set name [$inst getName]
        if {[info exists visited($name)]} {
            set result "meets $name again, first on chain $visited($name)"
            break
        }
        set visited($name) $index
        lappend flops $name
        incr inversions
        set net [[$inst findITerm QN] getNet]
    }

    set length [llength $flops]
    if {$result ne "ok"} {
        puts "ERROR: chain $index $result"
        incr errors
        continue
    }
    incr chained $length

    # flops by level, for the report
    array unset levels
    foreach name $flops {
        set level top
        if {[string first / $name] >= 0} {
            set level [string map {\\ ""} [string range $name 0 [string last / $name]-1]]
        }
        incr levels($level)
    }
    set split {}
    foreach level [lsort -dictionary [array names levels]] {
        set part "$level $levels($level)"
        set split [expr {$level eq "top" ? [linsert $split 0 $part] : [linsert $split end $part]}]
    }
    set split [join $split ", "]
    set polarity [expr {$inversions % 2 ? "inverting" : "true"}]
    puts [format "chain %2d: %5d flops, %s (%s)" $index $length $polarity $split]
    puts $report "$index $length [expr {$inversions % 2}]"
}
close $report

if {[llength $inputs] == 0 || [llength $inputs] != $outputs} {
    puts "ERROR: [llength $inputs] scan_in and $outputs scan_out ports"
    incr errors
}
if {$chained != $scan_flops && $errors == 0} {
    puts "ERROR: [expr {$scan_flops - $chained}] of $scan_flops scan flops are on no chain"
    incr errors
}
puts "Chains: [llength $inputs], scan flops: $scan_flops, chained: $chained"
if {$errors > 0} {
    puts "Chain trace FAIL"
    exit 1
}
puts "Chain trace PASS"
