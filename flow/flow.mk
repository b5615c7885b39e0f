# Physical flow for astc_lane and astc_encoder on OpenROAD-flow-scripts.
# Each stage starts again from the database that the stage before it saved.
# A stage's own result is built when it is missing, and only then are the
# stages before it looked at, so a stage is never redone for its date.

FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(FLOW_PROJECT)/build/flow
FLOW_VARIANT ?= base

# Threads of each level's steps. The two levels run side by side from the
# lane's placement on (make -j2), so together they keep to the machine's 15
# cores; their routers then peak near 17 and 12 GB.
LANE_CORES ?= 8
TOP_CORES ?= 7

# The platform's list plus DFFHQx4, which Yosys would otherwise pick for
# every flop and which has no scan twin. SDF* is left out so that the
# resizer may size the scan flops. The platform overwrites any list that is
# not given on make's command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# The lane's runs are named by LANE_VARIANT, which is the top's own
# FLOW_VARIANT unless it is given.
LANE_VARIANT ?= $(FLOW_VARIANT)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	WORK_HOME=$(FLOW_WORK) DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS_LANE = $(ORFS) NUM_CORES=$(LANE_CORES) FLOW_VARIANT=$(LANE_VARIANT) DESIGN_CONFIG=$(FLOW_PROJECT)/flow/astc_lane/config.mk
ORFS_TOP_ALL = $(ORFS) NUM_CORES=$(TOP_CORES) FLOW_VARIANT=$(FLOW_VARIANT) DESIGN_CONFIG=$(FLOW_PROJECT)/flow/astc_encoder/config.mk LANE_VARIANT=$(LANE_VARIANT)
# The top reads the placed lane's timing views (ideal clock) for its own
# floorplan and placement, the lane tree's from its tree to its routing, and
# the routed lane's from its final stage on.
ORFS_TOP_PLACE = $(ORFS_TOP_ALL) LANE_VIEW_STAGE=$(LANE_PLACE_STAGE)
ORFS_TOP = $(ORFS_TOP_ALL) LANE_VIEW_STAGE=$(LANE_TREE_STAGE)
ORFS_TOP_FINAL = $(ORFS_TOP_ALL) LANE_VIEW_STAGE=6_final

LANE_RESULTS = $(FLOW_WORK)/results/asap7/astc_lane/$(LANE_VARIANT)
TOP_RESULTS = $(FLOW_WORK)/results/asap7/astc_encoder/$(FLOW_VARIANT)
LANE_PINS_ODB = $(LANE_RESULTS)/3_2_place_iop.odb
LANE_PLACED_ODB = $(LANE_RESULTS)/3_place.odb
TOP_PLACED_ODB = $(TOP_RESULTS)/3_place.odb
TOP_SYNTH_NETLIST = $(TOP_RESULTS)/1_2_yosys.v

# $(call before,RESULT,PREVIOUS): PREVIOUS, but only while RESULT is missing
before = $(if $(wildcard $(1)),,$(2))

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-final lane-gds lane-abstract check-lane-floorplan
.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-gds check-top-floorplan

# lane
LANE_SYNTH = $(ORFS_LANE) do-yosys-canonicalize do-yosys do-1_synth

lane-synth:
	$(LANE_SYNTH)

$(LANE_RESULTS)/1_synth.odb:
	$(LANE_SYNTH)

lane-floorplan: | $(LANE_RESULTS)/1_synth.odb
	$(ORFS_LANE) do-floorplan

$(LANE_RESULTS)/2_floorplan.odb: | $(call before,$(LANE_RESULTS)/2_floorplan.odb,$(LANE_RESULTS)/1_synth.odb)
	$(ORFS_LANE) do-floorplan

# The pins are placed after a first global placement, and the abstract is written
# from there.
$(LANE_PINS_ODB): | $(call before,$(LANE_PINS_ODB),$(LANE_RESULTS)/2_floorplan.odb)
	$(ORFS_LANE) do-3_1_place_gp_skip_io do-3_2_place_iop

LANE_PLACE = $(ORFS_LANE) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

lane-place: | $(LANE_PINS_ODB)
	$(LANE_PLACE)

$(LANE_PLACED_ODB): | $(call before,$(LANE_PLACED_ODB),$(LANE_PINS_ODB))
	$(LANE_PLACE)

lane-cts: | $(LANE_PLACED_ODB)
	$(ORFS_LANE) do-cts

$(LANE_RESULTS)/4_cts.odb: | $(call before,$(LANE_RESULTS)/4_cts.odb,$(LANE_PLACED_ODB))
	$(ORFS_LANE) do-cts

lane-route: | $(LANE_RESULTS)/4_cts.odb
	$(ORFS_LANE) do-route

$(LANE_RESULTS)/5_route.odb: | $(call before,$(LANE_RESULTS)/5_route.odb,$(LANE_RESULTS)/4_cts.odb)
	$(ORFS_LANE) do-route

# The final stage ends with a timing ECO on the routed and extracted
# database (flow/scripts/eco_repair.tcl), after which the final report and
# its extraction are made again, and the final timing is read for each mode
# and corner in a session of its own (flow/scripts/final_timing.tcl).
TIMING_MODES = func shift
final_timing = $(foreach mode,$(TIMING_MODES),$(foreach corner,slow fast,$(1) run CORNERS=$(corner) \
	TIMING_MODE=$(mode) RUN_SCRIPT=$(FLOW_PROJECT)/flow/scripts/final_timing.tcl \
	RUN_LOG_NAME_STEM=6_timing_$(mode)_$(corner) &&)) true
# The ECO runs in rounds, one session each, until a round reads "met" in
# eco_state (at most four routed rounds and a fifth extraction); the round
# that cannot meet stops the stage itself.
eco_rounds = rm -f $(2)/eco_state && for round in 0 1 2 3 4; do \
	$(1) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=eco_repair_$$round ECO_ROUND=$$round || exit 1; \
	if grep -qx met $(2)/eco_state; then break; fi; done && grep -qx met $(2)/eco_state
LANE_FINAL = $(ORFS_LANE) do-finish && \
	$(call eco_rounds,$(ORFS_LANE),$(LANE_RESULTS)) && \
	$(ORFS_LANE) do-6_report && \
	$(call final_timing,$(ORFS_LANE))

lane-final: | $(LANE_RESULTS)/5_route.odb
	$(LANE_FINAL)

$(LANE_RESULTS)/6_final.odb: | $(call before,$(LANE_RESULTS)/6_final.odb,$(LANE_RESULTS)/5_route.odb)
	$(LANE_FINAL)

lane-gds: | $(LANE_RESULTS)/6_final.odb
	$(ORFS_LANE) do-gds

$(LANE_RESULTS)/6_final.gds: | $(call before,$(LANE_RESULTS)/6_final.gds,$(LANE_RESULTS)/6_final.odb)
	$(ORFS_LANE) do-gds

# Lane views for the top. The abstract LEF is written once, as soon as the
# lane's pins are placed, so that the top can be laid out while the lane
# routes. Timing views are written for one corner a session
# (flow/scripts/write_views.tcl), named by the lane's stage: the placed
# lane's for the top's placement, the lane tree's for the top's tree and
# routing, and the routed lane's, under plain names, for the top's final
# stage and sign-off. The final views are only written once the routed lane
# is seen to keep the abstract's pins.
LANE_VIEWS = $(LANE_RESULTS)/abstract/astc_lane.lef
LANE_VIEW_CORNERS = slow fast typ
LANE_PLACE_STAGE = 3_place
LANE_TREE_STAGE = 4_cts
stage_libs = $(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_RESULTS)/astc_lane_$(1)_$(corner).lib)
LANE_PLACE_LIBS = $(call stage_libs,$(LANE_PLACE_STAGE))
LANE_TREE_LIBS = $(call stage_libs,$(LANE_TREE_STAGE))
LANE_FINAL_LIBS = $(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_RESULTS)/astc_lane_$(corner).lib)
lane_views = $(foreach corner,$(LANE_VIEW_CORNERS),$(ORFS_LANE) run CORNERS=$(corner) \
	VIEW_SOURCE=$(1) RUN_SCRIPT=$(FLOW_PROJECT)/flow/scripts/write_views.tcl \
	RUN_LOG_NAME_STEM=views_$(1)_$(corner) &&) true
LANE_ABSTRACT = $(ORFS_LANE) run VIEW_SOURCE=3_2_place_iop VIEW_ABSTRACT=1 \
	RUN_SCRIPT=$(FLOW_PROJECT)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=abstract

.PHONY: lane-abstract lane-views
lane-abstract: | $(LANE_PINS_ODB)
	$(LANE_ABSTRACT)

$(LANE_VIEWS): | $(call before,$(LANE_VIEWS),$(LANE_PINS_ODB))
	$(LANE_ABSTRACT)


$(LANE_PLACE_LIBS) &: | $(call before,$(LANE_PLACE_LIBS),$(LANE_VIEWS) $(LANE_PLACED_ODB))
	$(call lane_views,$(LANE_PLACE_STAGE))

$(LANE_TREE_LIBS) &: | $(call before,$(LANE_TREE_LIBS),$(LANE_VIEWS) $(LANE_RESULTS)/$(LANE_TREE_STAGE).odb)
	$(call lane_views,$(LANE_TREE_STAGE))

lane-views: | $(LANE_VIEWS) $(LANE_RESULTS)/6_final.odb
	$(call lane_views,6_final)

$(LANE_FINAL_LIBS) &: | $(call before,$(LANE_FINAL_LIBS),$(LANE_VIEWS) $(LANE_RESULTS)/6_final.odb)
	$(call lane_views,6_final)

check-lane-floorplan: | $(LANE_PLACED_ODB)
	$(ORFS_LANE) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Top. Its netlist needs no lane views. The floorplan links that netlist
# again, so that it always reads the lane's current abstract.
top-synth:
	$(ORFS_TOP) do-yosys-canonicalize do-yosys

$(TOP_SYNTH_NETLIST):
	$(ORFS_TOP) do-yosys-canonicalize do-yosys

top-floorplan: | $(TOP_SYNTH_NETLIST) $(LANE_VIEWS) $(LANE_PLACE_LIBS)
	$(ORFS_TOP_PLACE) do-1_synth do-floorplan

$(TOP_RESULTS)/2_floorplan.odb: | $(call before,$(TOP_RESULTS)/2_floorplan.odb,$(TOP_SYNTH_NETLIST) $(LANE_VIEWS) $(LANE_PLACE_LIBS))
	$(ORFS_TOP_PLACE) do-1_synth do-floorplan

top-place: | $(TOP_RESULTS)/2_floorplan.odb
	$(ORFS_TOP_PLACE) do-place

$(TOP_PLACED_ODB): | $(call before,$(TOP_PLACED_ODB),$(TOP_RESULTS)/2_floorplan.odb)
	$(ORFS_TOP_PLACE) do-place

top-cts: | $(TOP_PLACED_ODB) $(LANE_TREE_LIBS)
	$(ORFS_TOP) do-cts

$(TOP_RESULTS)/4_cts.odb: | $(call before,$(TOP_RESULTS)/4_cts.odb,$(TOP_PLACED_ODB) $(LANE_TREE_LIBS))
	$(ORFS_TOP) do-cts

top-route: | $(TOP_RESULTS)/4_cts.odb
	$(ORFS_TOP) do-route

$(TOP_RESULTS)/5_route.odb: | $(call before,$(TOP_RESULTS)/5_route.odb,$(TOP_RESULTS)/4_cts.odb)
	$(ORFS_TOP) do-route

TOP_FINAL = $(ORFS_TOP_FINAL) do-finish && \
	$(call eco_rounds,$(ORFS_TOP_FINAL),$(TOP_RESULTS)) && \
	$(ORFS_TOP_FINAL) do-6_report && \
	$(call final_timing,$(ORFS_TOP_FINAL))

top-final: | $(TOP_RESULTS)/5_route.odb $(LANE_FINAL_LIBS)
	$(TOP_FINAL)

$(TOP_RESULTS)/6_final.odb: | $(call before,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/5_route.odb $(LANE_FINAL_LIBS))
	$(TOP_FINAL)

top-gds: | $(TOP_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.gds
	$(ORFS_TOP_FINAL) do-gds

$(TOP_RESULTS)/6_final.gds: | $(call before,$(TOP_RESULTS)/6_final.gds,$(TOP_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.gds)
	$(ORFS_TOP_FINAL) do-gds

check-top-floorplan: | $(TOP_PLACED_ODB)
	$(ORFS_TOP) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
