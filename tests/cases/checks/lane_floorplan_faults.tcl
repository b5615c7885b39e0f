# usage: FAULT_INPUT=3_place.odb FAULT_OUTPUT=copy.odb openroad -exit -no_init lane_floorplan_faults.tcl

# A placed lane with four faults that the floorplan check must report:
# too many SLVT cells, one signal pin on the north edge, a scan chain cut at
# one flop and no routing layer limit in the database.

read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# SLVT share up to 30%
set logic {}
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
    lappend logic $inst
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set wanted [expr {int(0.30 * [llength $logic])}]
foreach inst $logic {
    if {$slvt >= $wanted} break
    set name [[$inst getMaster] getName]
    if {![regsub {_(L|R)$} $name _SL twin]} continue
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr slvt
    }
}
puts "SLVT cells: $slvt of [llength $logic]"

# res_done onto the north edge
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name res_done -layer M5 -location [list [expr {[$die xCenter] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -pin_size {0.048 0.3} -force_to_die_boundary

# chain cut at the res_done flop
set flop [$block findInst {res_done$_SDFF_PN0_}]
[$flop findITerm SI] disconnect
puts "cut: [$flop getName]/SI"

# routing layer limit cleared
$block setMaxRoutingLayer 0

write_db $::env(FAULT_OUTPUT)
