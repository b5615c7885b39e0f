# SRAM clock pins join the register tree, then the branches are padded and
# timing is repaired.

set block [ord::get_db_block]
source $::env(FLOW_DIR)/scripts/sram_clock.tcl
connect_sram_clocks $block $::sram_clock_pins

source $::env(FLOW_DIR)/scripts/top_clock_balance.tcl
source $::env(FLOW_DIR)/scripts/cts_repair.tcl
