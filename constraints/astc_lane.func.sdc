# astc_lane functional mode, in ps and fF

# clk
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_en is held low in sign-off. The flow leaves it free so that the
# shift paths, which the functional clock also times, get hold repair.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Free, scan_en would have to reach every scan enable within one
    # functional cycle. It only changes between shift and capture, under the
    # 10 ns shift clock, so the flow allows it eleven cycles (9.8 ns) and
    # keeps its hold check on the launching edge.
    set_multicycle_path -setup 11 -from [get_ports scan_en]
    set_multicycle_path -hold 10 -from [get_ports scan_en]
}

# The flow splits nets of many sinks before it times them; sign-off judges
# fanout by the library's limits alone.
if {[info exists ::env(FLOW_MAX_FANOUT)]} {
    set_max_fanout $::env(FLOW_MAX_FANOUT) [current_design]
}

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

# Lane ports, registered on both sides
# Every port is registered inside the lane and its partner flop in the spine
# is at most 50 um away, so the outside gets 40% of the period each way
# (356 ps) and the lane keeps the rest for its own pin-to-register paths.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 356 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 356 $outputs
set_output_delay {*}$outside -min 0 $outputs
