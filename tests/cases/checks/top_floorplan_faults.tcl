# usage: FAULT_INPUT=3_place.odb FAULT_OUTPUT=copy.odb openroad -exit -no_init top_floorplan_faults.tcl

# A placed top with three faults that only the top's floorplan items see:
# a south lane turned to R0, a cell in the first north channel and tile
# bank 0 turned to face away from the logic column.

read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

set north {}
set south {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "astc_lane"} continue
    if {[$inst getOrient] eq "MX"} {
        lappend south $inst
    } else {
        lappend north $inst
    }
}
set by_x {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}}
set north [lsort -command $by_x $north]
set south [lsort -command $by_x $south]

# south lane turned
set lane [lindex $south 0]
$lane setPlacementStatus PLACED
$lane setOrient R0
puts "turned: [$lane getName] to R0"

# a cell in the channel
set left [[lindex $north 0] getBBox]
foreach inst [$block getInsts] {
    if {[string match BUFx2_* [[$inst getMaster] getName]]} break
}
$inst setLocation [expr {[$left xMax] + 500}] [expr {[$left yMin] + 10000}]
puts "moved: [$inst getName] into the channel at x [expr {[$left xMax] / 1000.0}] um"

# tile bank 0 turned
foreach inst [$block getInsts] {
    if {[string match *tile_buffer* [$inst getName]] && [string match fakeram* [[$inst getMaster] getName]] && [$inst getOrient] eq "MY"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        puts "turned: [$inst getName] to R0"
        break
    }
}

write_db $::env(FAULT_OUTPUT)
