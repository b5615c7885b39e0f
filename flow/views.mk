# Hand-off views of each hardened level, from its final database into build/handoff/LEVEL

HANDOFF = $(FLOW_PROJECT)/build/handoff
HANDOFF_SCRIPT = $(FLOW_PROJECT)/flow/scripts/handoff_views.tcl
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift

# A level's views are written again when the checksum of their inputs
# changes, never for a newer date. The checksum file is replaced only when
# its content differs, so it keeps its date otherwise.
define handoff_checksum
mkdir -p $(@D)
md5sum $(1) > $@.new
cmp -s $@.new $@ || mv $@.new $@
rm -f $@.new
endef

.PHONY: lane-handoff top-handoff FORCE

FORCE:

# lane
LANE_HANDOFF = $(HANDOFF)/astc_lane
LANE_HANDOFF_INPUTS = $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.gds $(LANE_VIEWS) \
	$(FLOW_PROJECT)/constraints/astc_lane.func.sdc $(FLOW_PROJECT)/constraints/astc_lane.shift.sdc \
	$(HANDOFF_SCRIPT)
LANE_HANDOFF_RUN = $(ORFS_LANE) run RUN_SCRIPT=$(HANDOFF_SCRIPT) HANDOFF_DIR=$(LANE_HANDOFF)

lane-handoff: $(addprefix $(LANE_HANDOFF)/astc_lane, .gds .lef .v .pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))

$(LANE_HANDOFF)/inputs.md5: FORCE | $(call before,$(LANE_HANDOFF)/inputs.md5,$(LANE_RESULTS)/6_final.gds)
	$(call handoff_checksum,$(LANE_HANDOFF_INPUTS))

$(LANE_HANDOFF)/astc_lane.gds: $(LANE_HANDOFF)/inputs.md5
	cp $(LANE_RESULTS)/6_final.gds $@

$(LANE_HANDOFF)/astc_lane_%.lib $(LANE_HANDOFF)/astc_lane_%.spef: $(LANE_HANDOFF)/inputs.md5
	$(LANE_HANDOFF_RUN) CORNERS=$* HANDOFF_VIEWS=timing RUN_LOG_NAME_STEM=handoff_$*

$(LANE_HANDOFF)/astc_lane.lef $(LANE_HANDOFF)/astc_lane.v $(LANE_HANDOFF)/astc_lane.pg.v &: $(LANE_HANDOFF)/inputs.md5
	$(LANE_HANDOFF_RUN) CORNERS=slow HANDOFF_VIEWS=netlist RUN_LOG_NAME_STEM=handoff_netlist

$(LANE_HANDOFF)/astc_lane.%.sdc: $(LANE_HANDOFF)/astc_lane_slow.spef $(LANE_HANDOFF)/inputs.md5
	$(LANE_HANDOFF_RUN) CORNERS=slow HANDOFF_VIEWS=sdc HANDOFF_MODE=$* RUN_LOG_NAME_STEM=handoff_$*

# Top. Its timing models also rest on the lane's.
TOP_HANDOFF = $(HANDOFF)/astc_encoder
TOP_HANDOFF_INPUTS = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds \
	$(FLOW_PROJECT)/constraints/astc_encoder.func.sdc $(FLOW_PROJECT)/constraints/astc_encoder.shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),$(LANE_RESULTS)/astc_lane_$(corner).lib) \
	$(HANDOFF_SCRIPT)
TOP_HANDOFF_RUN = $(TOP_TURN) $(ORFS_TOP_FINAL) run RUN_SCRIPT=$(HANDOFF_SCRIPT) HANDOFF_DIR=$(TOP_HANDOFF)

top-handoff: $(addprefix $(TOP_HANDOFF)/astc_encoder, .gds .lef .v .pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))

$(TOP_HANDOFF)/inputs.md5: FORCE | $(call before,$(TOP_HANDOFF)/inputs.md5,$(TOP_RESULTS)/6_final.gds)
	$(call handoff_checksum,$(TOP_HANDOFF_INPUTS))

$(TOP_HANDOFF)/astc_encoder.gds: $(TOP_HANDOFF)/inputs.md5
	cp $(TOP_RESULTS)/6_final.gds $@

$(TOP_HANDOFF)/astc_encoder_%.lib $(TOP_HANDOFF)/astc_encoder_%.spef: $(TOP_HANDOFF)/inputs.md5
	$(TOP_HANDOFF_RUN) CORNERS=$* HANDOFF_VIEWS=timing RUN_LOG_NAME_STEM=handoff_$*

$(TOP_HANDOFF)/astc_encoder.lef $(TOP_HANDOFF)/astc_encoder.v $(TOP_HANDOFF)/astc_encoder.pg.v &: $(TOP_HANDOFF)/inputs.md5
	$(TOP_HANDOFF_RUN) CORNERS=slow HANDOFF_VIEWS=netlist RUN_LOG_NAME_STEM=handoff_netlist

$(TOP_HANDOFF)/astc_encoder.%.sdc: $(TOP_HANDOFF)/astc_encoder_slow.spef $(TOP_HANDOFF)/inputs.md5
	$(TOP_HANDOFF_RUN) CORNERS=slow HANDOFF_VIEWS=sdc HANDOFF_MODE=$* RUN_LOG_NAME_STEM=handoff_$*
