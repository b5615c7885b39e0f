# Gate after global placement: the constraints match, every endpoint is
# constrained, the macros are legal and every supply pin is connected

set block [ord::get_db_block]
set failures {}

# Constraints as written. Reading them again changes nothing before the tree.
sta::redirect_string_begin
set read_failed [catch {read_sdc $::env(FLOW_SDC_FILE)} message]
set report [sta::redirect_string_end]
if {$read_failed} {
    lappend failures "$::env(FLOW_SDC_FILE): $message"
}
foreach line [split $report "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
        lappend failures "$::env(FLOW_SDC_FILE): $line"
    }
}

# unconstrained paths
sta::redirect_string_begin
set clean [check_setup -verbose]
set report [sta::redirect_string_end]
if {!$clean} {
    lappend failures "check_setup:\n$report"
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    foreach other $macros {
        if {[$other getName] <= $name} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
}

# Supply pins, after the grid's connection rules have reached the cells
# that placement added
global_connect
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            incr floating
            if {$floating <= 10} {
                lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
            }
        }
    }
}
if {$floating > 10} {
    lappend failures "[expr {$floating - 10}] more supply pins have no supply"
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "Placement check: $failure"
    }
    error "placement check failed: [llength $failures] findings"
}
puts "Placement check: clean ([llength $macros] macros)"
