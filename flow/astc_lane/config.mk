# astc_lane, hardened and placed N times in astc_encoder

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))../..)
export FLOW_DIR = $(PROJECT_DIR)/flow
export PLATFORM = asap7
export DESIGN_NAME = astc_lane
export DESIGN_NICKNAME = astc_lane

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(wildcard $(PROJECT_DIR)/rtl/astc_lane.v $(PROJECT_DIR)/rtl/lane_*.v $(PROJECT_DIR)/rtl/clock_gate.v)
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
export SDC_FILE = $(PROJECT_DIR)/constraints/astc_lane.func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export SCAN_ENABLE_FREE = 1

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# typical corner, for the timing views alone
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES)
export ASAP7_USE_VT = LVT RVT SLVT
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/layer_rc.tcl
# Clock wire capacitance against M5's, fitted to r16's extraction (flow/scripts/layer_rc.tcl):
# with 0.8 the estimate is 3.9 ps later on average (3.1 ps of spread), with 0.65 12.5 ps earlier.
export CLOCK_WIRE_CAP_SCALE = 0.8

# synthesis
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/scripts/synth_canonicalize.tcl
export SYNTH_ARRAYS_AS_FLOPS = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/lane_outline.tcl
export LANE_UTILIZATION = 58
export LANE_CORE_MARGIN = 1.08
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_replace.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/scripts/lane_pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(FLOW_DIR)/scripts/lane_pdn.tcl

# placement
# The placer packs to a target density of about 0.71 (lower bound 0.62 plus
# 0.2 of the rest), into an oval in the middle of the die. Spreading the
# cells over the whole die (add-on 0.05 and one site of padding, r17) left
# the router's first pass with 14,697 violations against 15,626, with 10%
# more wire, and its first two passes took longer, so the add-on stays.
export PLACE_DENSITY_LB_ADDON = 0.2
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/check_placed.tcl

# clock tree
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
# The pads ahead of the gates run on every cycle with almost no load: in
# r26 the flow's 32 twelve-times pads drew 0.24 mW. They take a four-times
# buffer (flow/scripts/port_clock_balance.tcl). The tree builder's own delay
# buffers stay as built: taken to the same cell in r28, they clocked the
# ungated registers 24 ps later at SS, and repair after the tree ended at
# -26.6 ps.
export CLOCK_PAD_CELL = BUFx4f_ASAP7_75t_L
# The tree builder's arguments in full (they replace CTS_BUF_LIST). Clock
# gates are clustered twelve to a leaf buffer and no dummy loads are added
# for balance: on r30's placement (r31) the tree then had 13 leaf buffers
# over the gates against 36, 36 delay buffers against 50 and 29 pads against
# 52, and the flow's estimate of the clock network with the workload's
# activity fell from 3.01 to 2.32 mW (r26's tree: 3.42 mW). Setup after the
# tree's repair was +12.7 ps against +20.1, with 1,465 hold buffers against
# 652.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_L -macro_clustering_size 12 -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_repair.tcl
# Clock gates' branches padded to the ungated registers, and port registers
# to the mean arrival, before timing repair (flow/scripts/port_clock_balance.tcl)
export PORT_CLOCK_BALANCE = 1
# Scan chains taken again in the order of the tree's leaves, before hold
# repair: chains stitched by location crossed leaves at 4,971 of 7,438 links
# on r20's tree, and 4,675 of the 5,333 hold buffers were on links across
# leaves (flow/scripts/scan_reorder.tcl)
export SCAN_REORDER = 1
# Hold is repaired to 15 ps above the 8 ps uncertainty at the tree and at
# global route, on estimated wires: the routed and extracted r16 lane kept
# +8.4 ps of it at FF in sign-off, so about 7 ps go between the estimate and
# extraction, and the rest is left for the top, where the lane's ports see
# the top's wires and clock.
export HOLD_SLACK_MARGIN = 15
# The routed lane read up to 27 ps worse than at global route, on nets of
# long wire to many sinks (r12), so repair keeps that much in hand.
export SETUP_SLACK_MARGIN = 20
# Nets of more than 24 sinks are split by repair_design: one register fanned
# out to 81 sinks through a single buffer, whose far sink came 150 ps late
# once extracted (r12).
export FLOW_MAX_FANOUT = 24

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_layers.tcl

# final stage
# The final report reads its extraction for each corner
# (flow/scripts/final_parasitics.tcl).
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_parasitics.tcl
