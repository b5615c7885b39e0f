# astc_encoder scan shift mode, in ps and fF

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# The lane's timing views keep one delay an arc, the latest path's. The
# lane's earliest clock-to-output arrival is up to 6.1% shorter at the fast
# corner and up to 8.3% shorter at the slow one, on scan_out[1] (r21's
# routed lane); the writer of the routed lane's views measures it and stops
# where this derate would not cover it. The placed lane's views, with an
# ideal clock, read up to 20% apart and are not held to it. One derate
# serves every corner, since the flow loads two at once: the
# views' arcs get an early derate of 0.86 (0.95 x 0.905), so that hold from
# the lane's outputs is timed at their earliest arrival, with 3 to 4% to
# spare at the fast corner. Read as netlists, as in flat timing, the lanes
# have no view and keep the common derate.
set lane_views [get_lib_cells -quiet */astc_lane]
if {[llength $lane_views]} {
    set_timing_derate -early 0.86 -cell_delay $lane_views
}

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

# rst_n is asserted asynchronously at the synchronizer and released through
# its two stages, so it gets a one-period bound from the port in place of a
# clocked check, and no removal check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
