# Physical flow for astc_lane and astc_encoder on OpenROAD-flow-scripts.
# Each stage starts again from the database that the stage before it saved,
# which is built first only when it is missing.

FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(FLOW_PROJECT)/build/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 8

# The platform's list plus DFFHQx4, which Yosys would otherwise pick for
# every flop and which has no scan twin. SDF* is left out so that the
# resizer may size the scan flops. The platform overwrites any list that is
# not given on make's command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_VARIANT=$(FLOW_VARIANT) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS_LANE = $(ORFS) DESIGN_CONFIG=$(FLOW_PROJECT)/flow/astc_lane/config.mk
ORFS_TOP = $(ORFS) DESIGN_CONFIG=$(FLOW_PROJECT)/flow/astc_encoder/config.mk

LANE_RESULTS = $(FLOW_WORK)/results/asap7/astc_lane/$(FLOW_VARIANT)
TOP_RESULTS = $(FLOW_WORK)/results/asap7/astc_encoder/$(FLOW_VARIANT)
LANE_PLACED_ODB = $(LANE_RESULTS)/3_place.odb
TOP_PLACED_ODB = $(TOP_RESULTS)/3_place.odb
TOP_SYNTH_NETLIST = $(TOP_RESULTS)/1_2_yosys.v

# Stage of the lane that the top reads as its abstract
LANE_ABSTRACT_SOURCE ?= 6_final

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-abstract check-lane-floorplan
.PHONY: top-synth top-floorplan top-place top-cts check-top-floorplan

# lane
LANE_SYNTH = $(ORFS_LANE) do-yosys-canonicalize do-yosys do-1_synth

lane-synth:
	$(LANE_SYNTH)

$(LANE_RESULTS)/1_synth.odb:
	$(LANE_SYNTH)

lane-floorplan: | $(LANE_RESULTS)/1_synth.odb
	$(ORFS_LANE) do-floorplan

$(LANE_RESULTS)/2_floorplan.odb: | $(LANE_RESULTS)/1_synth.odb
	$(ORFS_LANE) do-floorplan

lane-place: | $(LANE_RESULTS)/2_floorplan.odb
	$(ORFS_LANE) do-place

$(LANE_PLACED_ODB): | $(LANE_RESULTS)/2_floorplan.odb
	$(ORFS_LANE) do-place

lane-cts: | $(LANE_PLACED_ODB)
	$(ORFS_LANE) do-cts

$(LANE_RESULTS)/4_cts.odb: | $(LANE_PLACED_ODB)
	$(ORFS_LANE) do-cts

$(LANE_RESULTS)/6_final.odb: | $(LANE_RESULTS)/4_cts.odb
	$(ORFS_LANE) do-route do-finish

# One session for each corner, so that the fast view keeps its own
# clock-to-output
LANE_VIEWS = $(LANE_RESULTS)/astc_lane.lef
LANE_ABSTRACT = $(ORFS_LANE) do-generate_abstract ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE) CORNERS=slow && \
	$(ORFS_LANE) do-generate_abstract ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE) CORNERS=fast

lane-abstract: | $(LANE_RESULTS)/$(LANE_ABSTRACT_SOURCE).odb
	$(LANE_ABSTRACT)

$(LANE_VIEWS): | $(LANE_RESULTS)/$(LANE_ABSTRACT_SOURCE).odb
	$(LANE_ABSTRACT)

check-lane-floorplan: | $(LANE_PLACED_ODB)
	$(ORFS_LANE) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Top. Its netlist needs no lane views. The floorplan links that netlist
# again, so that it always reads the lane's current abstract.
top-synth:
	$(ORFS_TOP) do-yosys-canonicalize do-yosys

$(TOP_SYNTH_NETLIST):
	$(ORFS_TOP) do-yosys-canonicalize do-yosys

top-floorplan: | $(TOP_SYNTH_NETLIST) $(LANE_VIEWS)
	$(ORFS_TOP) do-1_synth do-floorplan

$(TOP_RESULTS)/2_floorplan.odb: | $(TOP_SYNTH_NETLIST) $(LANE_VIEWS)
	$(ORFS_TOP) do-1_synth do-floorplan

top-place: | $(TOP_RESULTS)/2_floorplan.odb
	$(ORFS_TOP) do-place

$(TOP_PLACED_ODB): | $(TOP_RESULTS)/2_floorplan.odb
	$(ORFS_TOP) do-place

top-cts: | $(TOP_PLACED_ODB)
	$(ORFS_TOP) do-cts

check-top-floorplan: | $(TOP_PLACED_ODB)
	$(ORFS_TOP) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
