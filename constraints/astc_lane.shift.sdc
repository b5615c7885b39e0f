# astc_lane scan shift mode, in ps and fF

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan_en high, since this mode only shifts the chains
set_case_analysis 1 [get_ports scan_en]

# port environment
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
# Timing views of a level are written with no driver on the clock port,
# since the driver's delay would count into every arc.
if {[info exists ::env(TIMING_VIEWS)]} {
    set driven [all_inputs -no_clocks]
} else {
    set driven [all_inputs]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $driven
set_load 4 $outputs

# ports at 100 MHz
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
