#!/usr/bin/env bash
# usage: scripts/clock_picture.sh DATABASE.odb PICTURE.png
# Macros and the clock nets down to the last buffer before the registers,
# each drawn from its driver to every load
set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 DATABASE.odb PICTURE.png" >&2
    exit 2
fi
database=$1
picture=$2
[ -f "$database" ] || { echo "FAIL: no database $database" >&2; exit 1; }

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# One line a macro (box) and a clock net (driver, then loads), in microns
cat > "$work/dump.tcl" <<'TCL'
read_db $::env(CLOCK_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(CLOCK_DUMP) w]
set die [$block getDieArea]
puts $out "die [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out "macro [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]"
    }
}
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach pin [$net getITerms] {
        if {[string match {*DF*} [[[$pin getInst] getMaster] getName]]} continue
        set box [$pin getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        if {[$pin isOutputSignal]} {
            set driver $point
        } else {
            lappend loads $point
        }
    }
    foreach port [$net getBTerms] {
        set box [$port getBBox]
        set driver [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    if {$driver eq "" || [llength $loads] == 0} continue
    puts $out "net [concat $driver {*}$loads]"
    incr nets
}
close $out
if {$nets == 0} {
    error "no clock net in $::env(CLOCK_DATABASE)"
}
TCL
CLOCK_DATABASE=$database CLOCK_DUMP=$work/clock.txt openroad -no_splash -exit "$work/dump.tcl" > "$work/dump.log" 2>&1 || { cat "$work/dump.log" >&2; exit 1; }

CLOCK_DUMP=$work/clock.txt PICTURE_PNG=$picture klayout -zz -r "$(dirname "$0")/clock_picture.py" > "$work/klayout.log" 2>&1 || { cat "$work/klayout.log" >&2; exit 1; }
[ -s "$picture" ] || { echo "FAIL: no picture written" >&2; exit 1; }
echo "wrote $picture"
