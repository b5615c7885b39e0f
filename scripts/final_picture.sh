#!/usr/bin/env bash
# usage: scripts/final_picture.sh DATABASE.odb WHOLE.png WEST.png
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 DATABASE.odb WHOLE.png WEST.png" >&2
    exit 2
fi
database=$1
whole=$2
west=$3
[ -f "$database" ] || { echo "FAIL: no database $database" >&2; exit 1; }

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# One line an object, in microns: die, macros, logic cells, ports and wires
cat > "$work/dump.tcl" <<'TCL'
read_db $::env(PICTURE_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_DUMP) w]

proc microns {box} {
    global dbu
    format "%.4f %.4f %.4f %.4f" \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

puts $out "die - [microns [$block getDieArea]]"

# macros and logic cells
# Fillers, decaps and tap cells are left out because they cover the whole
# core and would hide where the logic sits.
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        if {[string match fakeram* [$master getName]]} {
            puts $out "sram $name [microns [$inst getBBox]]"
        } else {
            puts $out "macro $name [microns [$inst getBBox]]"
        }
        continue
    }
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {[regexp {^u_rsv_port[./]} $name]} {
        set kind [expr {[$master isSequential] ? "port_register" : "port_logic"}]
    } elseif {[regexp {^u_tile_buffer[./]} $name]} {
        set kind tile_logic
    } else {
        set kind logic
    }
    puts $out "$kind - [microns [$inst getBBox]]"
    incr cells
}
if {$cells == 0} {
    error "no placed logic cell in $::env(PICTURE_DATABASE)"
}

# signal ports
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            puts $out "pin [$port getName] [microns $box]"
        }
    }
}

# signal wires, without vias
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [odb::dbWirePathShape_shape_get $piece]
            if {[$shape isVia]} continue
            puts $out "wire [[$shape getTechLayer] getName] [microns $shape]"
        }
    }
}
close $out
TCL
PICTURE_DATABASE=$database PICTURE_DUMP=$work/layout.txt openroad -no_splash -exit "$work/dump.tcl" > "$work/dump.log" 2>&1 || { cat "$work/dump.log" >&2; exit 1; }

PICTURE_DUMP=$work/layout.txt PICTURE_WHOLE=$whole PICTURE_WEST=$west klayout -zz -r "$(dirname "$0")/final_picture.py" > "$work/klayout.log" 2>&1 || { cat "$work/klayout.log" >&2; exit 1; }
for picture in "$whole" "$west"; do
    [ -s "$picture" ] || { echo "FAIL: no picture $picture" >&2; exit 1; }
    echo "wrote $picture"
done
