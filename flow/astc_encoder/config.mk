# astc_encoder, the top, with the lanes as hard macros and five SRAM macros

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))../..)
export FLOW_DIR = $(PROJECT_DIR)/flow
export PLATFORM = asap7
export DESIGN_NAME = astc_encoder
export DESIGN_NICKNAME = astc_encoder

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(wildcard $(PROJECT_DIR)/rtl/*.v)
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
export SDC_FILE = $(PROJECT_DIR)/constraints/astc_encoder.func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export SCAN_ENABLE_FREE = 1

# Macros: the kit's SRAMs, and the lane's abstract from its own run, of the
# same flow variant unless LANE_VARIANT names another. The
# lane is a black box of its RTL in synthesis, so the netlist can be built
# before the lane's views exist, and its Liberty is read only by OpenROAD.
LANE_VARIANT ?= $(FLOW_VARIANT)
LANE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/astc_lane/$(LANE_VARIANT)
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export SYNTH_BLACKBOXES = astc_lane
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(wildcard $(LANE_RESULTS)/abstract/astc_lane.lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_GDS = $(wildcard $(LANE_RESULTS)/6_final.gds)

# corners
export CORNER = WC
export CORNERS = slow fast
# The lane's timing views of the stage that LANE_VIEW_STAGE names: its
# tree's up to the top's routing, the routed lane's after.
LANE_VIEW_STAGE ?= 6_final
LANE_LIB = $(LANE_RESULTS)/astc_lane_$(if $(filter 6_final,$(LANE_VIEW_STAGE)),,$(LANE_VIEW_STAGE)_)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(wildcard $(LANE_LIB)slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(wildcard $(LANE_LIB)fast.lib)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(wildcard $(LANE_LIB)typ.lib)
export ASAP7_USE_VT = LVT RVT SLVT
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/layer_rc.tcl
# Clock wire capacitance against M5's, fitted to r16's extraction (flow/scripts/layer_rc.tcl):
# with 0.65 the estimate is 6.3 ps later on average (7.8 ps of spread), with 0.8 39 ps later.
export CLOCK_WIRE_CAP_SCALE = 0.65

# synthesis
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/scripts/synth_canonicalize.tcl
export SYNTH_ARRAYS_AS_FLOPS = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# The probe's partition table is a constant of 128 x 36 bits, which Yosys
# infers as a ROM before it maps it to gates.
export SYNTH_MEMORY_MAX_BITS = 8192

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/top_outline.tcl
export LANE_CHANNEL = 4
export SPINE_HEIGHT = 92
export TOP_CORE_MARGIN = 2
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/top_macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export IO_CONSTRAINTS = $(FLOW_DIR)/scripts/top_pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PDN_TCL = $(FLOW_DIR)/scripts/top_pdn.tcl

# placement
export PLACE_DENSITY = 0.60
# The broadcast nets to the lanes came out of routing with up to 27% more
# slew than placement had estimated (405.8 ps against 320 ps at SS, r14), so
# repair_design works to 70% of each limit.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/check_placed.tcl

# clock tree
# The tree builder balances the lanes by the clock tree paths in their
# Liberty views, which it reads unless told -no_insertion_delay.
# Leaf clusters of at most 20 um: the resolve port's registers line the
# west edge, and a leaf of 8 of them with 46 fF of wire reached its far
# register 23 ps late at FF, where wire delay does not shrink with the
# cells', which narrowed the port's hold window (r16 before this change).
export CTS_ARGS = -sink_clustering_enable -sink_clustering_max_diameter 20 -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/top_cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/top_cts_post.tcl
# Port registers padded or moved towards the mean arrival before timing
# repair (flow/scripts/port_clock_balance.tcl): r16's resolve registers
# spread from 47 ps before the mean (clocks, port_skew at SS) to the late
# ones whose hold misses by 14.1 ps at FF.
export PORT_CLOCK_BALANCE = 1
export HOLD_SLACK_MARGIN = 5
# Paths with a narrow hold window (the resolve inputs) are padded in SLVT
# after each timing repair: flow/scripts/hold_window.tcl
export HOLD_WINDOW_REPAIR = 1
# Each chain's spine flops taken again in the order of the tree's leaves
# before hold repair, as in the lane (flow/scripts/scan_reorder.tcl), with
# the leaves in the order in which the location stitch reaches them, so
# that every chain keeps its first and last flop beside its ports: taken in
# stripes from the south-west, chain 12 began far from scan_in[12], which
# then missed setup by 111 ps at global route (r20's second top tree)
export SCAN_REORDER = 1
export SCAN_REORDER_BY = stitch

# global route
# As at the lane, M2 and M3 held most of the wire (r14: 122 and 98 mm
# against 0.3 mm on M7) and most of the router's first-pass violations.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_layers.tcl

# final stage
# The final report reads its extraction for each corner
# (flow/scripts/final_parasitics.tcl).
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_parasitics.tcl
# The resolve port's window, in the final timing reports
export TIMING_WINDOW_PORTS = rsv_valid rsv_kind[*] rsv_data[*]
# The ECO's database leaves the stage only when sessions timed as sign-off
# times, one mode and corner each (flow/scripts/final_timing.tcl), read
# 1 ps of setup and hold slack at every endpoint, since the ECO's own
# session, with both corners and the flow's constraints, can read a path's
# slack higher than sign-off does.
export ECO_SIGNOFF_SESSIONS = 1
