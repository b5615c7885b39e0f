# SRAM clock pins leave the clock net before the tree is built. The tree
# builder would put them on its macro tree with the lanes, early against the
# registers that they talk to, so they join the register tree afterwards.

set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "[$inst getName]: no connected clk pin"
    }
    lappend ::sram_clock_pins $pin
    $pin disconnect
}
puts "SRAM clock pins taken off the clock net: [llength $::sram_clock_pins]"
