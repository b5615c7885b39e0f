# usage: FAULT_INPUT=6_final.odb FAULT_OUTPUT=copy.odb openroad -exit -no_init lane_late_port_register.tcl

# The res_done register's clock taken through four extra buffers, so that it
# arrives well after the other port registers.

read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

set flop [$block findInst {res_done$_SDFF_PN0_}]
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
set box [$flop getBBox]
foreach index {1 2 3 4} {
    set buffer [odb::dbInst_create $block $buffer_master late_clock_buffer_$index]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block late_clock_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
}
$clock_pin disconnect
$clock_pin connect $net
puts "[$flop getName]/CLK now behind 4 buffers on [$net getName]"

write_db $::env(FAULT_OUTPUT)
