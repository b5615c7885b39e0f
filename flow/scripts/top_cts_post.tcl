# SRAM clock pins join the register tree, then the branches are padded and
# timing is repaired.

set block [ord::get_db_block]
source $::env(FLOW_DIR)/scripts/sram_clock.tcl
connect_sram_clocks $block $::sram_clock_pins [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# Registers that the tree builder hung on a net of its upper levels get a
# leaf buffer of their own beside them. Such a net spans its part of the
# column, and r16 clocked scan_out_stage_16 from clknet_2_1_0 of column 5
# (61 fF, 11 loads): 109 ps of clock slew at SS, 97.7 ps at TT in sign-off
# against its 60 ps, and a level earlier than the registers on leaves. A
# leaf with only the tree builder's dummy load beside its registers is no
# upper net: r18's first tree gave 13 resolve registers on such a leaf a
# buffer each, and clocked them 35 ps after the mean.
proc give_leaf_buffers {block master} {
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set drives_buffers 0
        set registers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[string match BUF* $name]} {
                # The tree builder's dummy loads (clkload*) drive nothing.
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
                    set drives_buffers 1
                }
            } elseif {[string match {*DF*} $name]} {
                lappend registers $iterm
            }
        }
        if {!$drives_buffers} continue
        foreach iterm $registers {
            set inst [$iterm getInst]
            set leaf_name leaf_clock_[$inst getName]
            regsub -all {[^A-Za-z0-9_]} $leaf_name _ leaf_name
            set output [odb::dbNet_create $block ${leaf_name}_net]
            $output setSigType CLOCK
            set buffer [odb::dbInst_create $block $master $leaf_name]
            $buffer setLocation {*}[$inst getLocation]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            $iterm disconnect
            $iterm connect $output
            [$buffer findITerm Y] connect $output
            incr added
        }
    }
    return $added
}
puts "registers on upper tree nets given a leaf buffer: [give_leaf_buffers $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]]"


source $::env(FLOW_DIR)/scripts/top_clock_balance.tcl
source $::env(FLOW_DIR)/scripts/cts_repair.tcl
