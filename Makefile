# Putumayo-ASTC: model, simulation, physical flow and sign-off

PYTHON ?= python3
SIGNOFF ?= signoff
export TMPDIR ?= /tmp
export PYTHONDONTWRITEBYTECODE = 1

# Cores of each sign-off run, and what goes before a check to time it or to
# lower its priority. CI sets all three below.
SIGNOFF_CORES ?= $(shell nproc)
TIMED =
BENCH_PRIORITY =

.PHONY: all tables vectors model-test bench-lane bench-top bench xcheck early-lane early-top signoff signoff-lane signoff-top postlayout-lane postlayout-top release summary bumps pictures ci clean

all: ci

# model and generated inputs
tables:
	$(PYTHON) model/gen_tables.py

vectors:
	$(PYTHON) model/gen_vectors.py

model-test:
	$(TIMED) $(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

# simulation under sign-off, with coverage from RTL freeze on
bench-lane:
	$(TIMED) $(BENCH_PRIORITY) $(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/astc_lane.toml --only lock,design,bench,mutants,coverage --out build/signoff/astc_lane.bench

bench-top:
	$(TIMED) $(BENCH_PRIORITY) $(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/astc_encoder.toml --only lock,design,bench,mutants,coverage --out build/signoff/astc_encoder.bench

bench: bench-lane bench-top

# four-state run of the whole encoder
xcheck:
	$(TIMED) bash tb/xcheck/run.sh

include flow/flow.mk
include flow/views.mk

# The flow's own make takes its stages in order, so it must not share the
# job slots of a parallel make, which would start them all at once.
ORFS += -j1

# constraints and taps before routing
early-lane: | $(LANE_PLACED_ODB)
	$(TIMED) $(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/astc_lane.toml --early $(LANE_PLACED_ODB) --out build/signoff/astc_lane.early

early-top: | $(TOP_SYNTH_NETLIST)
	$(TIMED) $(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/astc_encoder.toml --early $(TOP_SYNTH_NETLIST) --out build/signoff/astc_encoder.early

# CI runs these side by side with make -j. The flow takes 4 threads and
# each sign-off run 6 cores, which fits a 15-core machine. The lane's flow
# is the longest part, so the benches run at a lower priority and take the
# cores that it leaves. The flow skips its metric reports, which took a
# third of the lane's floorplan and placement time and which no check reads.
# The placed lane is the same database with or without them.
ci: LANE_CORES = 4
ci: TOP_CORES = 4
ci: SIGNOFF_CORES = 6
ci: TIMED = /usr/bin/time -f '$@ took %e s'
ci: BENCH_PRIORITY = nice -n 10
ci: export SKIP_REPORT_METRICS = 1
ci: check-lane-floorplan early-lane early-top bench model-test xcheck
	@$(ORFS_LANE) elapsed
	@$(ORFS_TOP) elapsed

# Every level from its sources to GDS, then sign-off and the project's own
# post-layout scripts, with the levels side by side (make -k -j2 signoff).
# It takes hours and runs outside CI. Its sign-off runs are recorded runs;
# a release run compares its figures with the record, so it is a run of its
# own (make release, below), and sign-off refuses --record with --release
# (r23).
SIGNOFF_RUN = $(SIGNOFF) run --record
# The lane's sign-off run overlaps the top's router (7 threads), so it
# keeps to 6 cores. With the top's run on 6 cores and flat timing (5.5 GB)
# beside it, the machine used up to 39.6 of its 47 GB (r21e); on 8, beside
# the top's scan shift simulation (5 GB), it was killed for memory (r21). So the
# top's sign-off, post-layout scripts and hand-off views, each several GB,
# take turns under one lock, in whatever order make -j2 starts them. Alone,
# the top's run on 9 cores peaked at 36.7 GB (r23e), so it takes 8.
LANE_SIGNOFF_CORES ?= 6
TOP_SIGNOFF_CORES ?= 8
TOP_TURN = flock $(FLOW_PROJECT)/build/.top_turn.lock

signoff: signoff-lane signoff-top postlayout-lane postlayout-top lane-handoff top-handoff

signoff-lane: | $(LANE_RESULTS)/6_final.gds
	$(SIGNOFF_RUN) -j $(LANE_SIGNOFF_CORES) -D variant=$(LANE_VARIANT) signoff/astc_lane.toml --out build/signoff/astc_lane

# Each post-layout script runs even where one before it fails; the target
# then fails.
postlayout-lane: | $(LANE_RESULTS)/6_final.gds
	status=0; \
	FLOW_VARIANT=$(LANE_VARIANT) scripts/scan_shift.sh astc_lane || status=1; \
	CLOCK_DESIGN=astc_lane FLOW_VARIANT=$(LANE_VARIANT) openroad -exit -no_init scripts/clock_report.tcl || status=1; \
	exit $$status

# The top's levels check reads the lane's run, so that run comes first; it
# overlaps the top's own routing. A lane that fails leaves the top unjudged
# (make -k goes on with the rest).
signoff-top: | signoff-lane $(TOP_RESULTS)/6_final.gds $(LANE_RESULTS)/6_final.gds $(LANE_FINAL_LIBS)
	$(TOP_TURN) $(SIGNOFF_RUN) -j $(TOP_SIGNOFF_CORES) -D variant=$(FLOW_VARIANT) -D lane_variant=$(LANE_VARIANT) signoff/astc_encoder.toml --out build/signoff/astc_encoder

postlayout-top: | $(TOP_RESULTS)/6_final.gds $(LANE_RESULTS)/6_final.gds $(LANE_FINAL_LIBS)
	status=0; \
	FLOW_VARIANT=$(FLOW_VARIANT) LANE_VARIANT=$(LANE_VARIANT) $(TOP_TURN) scripts/scan_shift.sh astc_encoder || status=1; \
	FLOW_VARIANT=$(FLOW_VARIANT) LANE_VARIANT=$(LANE_VARIANT) $(TOP_TURN) scripts/flat_timing.sh || status=1; \
	CLOCK_DESIGN=astc_encoder FLOW_VARIANT=$(FLOW_VARIANT) LANE_VARIANT=$(LANE_VARIANT) $(TOP_TURN) openroad -exit -no_init scripts/clock_report.tcl || status=1; \
	exit $$status

# Release runs of both levels on the databases that the recorded runs of
# make signoff judged; nothing may be open.
release: | $(LANE_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.gds $(LANE_FINAL_LIBS)
	$(SIGNOFF) run --release -j $(LANE_SIGNOFF_CORES) -D variant=$(LANE_VARIANT) signoff/astc_lane.toml --out build/release/astc_lane
	$(TOP_TURN) $(SIGNOFF) run --release -j $(TOP_SIGNOFF_CORES) -D variant=$(FLOW_VARIANT) -D lane_variant=$(LANE_VARIANT) signoff/astc_encoder.toml --out build/release/astc_encoder

# timing and IR summary of the sign-off runs, named as in the runs record
summary:
	$(PYTHON) scripts/signoff_summary.py --run lane=$(LANE_RUN) --run top=$(TOP_RUN)

# bump feed points for the top's drop analysis, from its supply grid
bumps: | $(TOP_RESULTS)/2_floorplan.odb
	BUMP_DATABASE=$(TOP_RESULTS)/2_floorplan.odb BUMP_OUTPUT=signoff/astc_encoder.bumps.toml openroad -exit -no_init scripts/bump_sources.tcl

# layout pictures for the runs record
pictures: | $(LANE_PLACED_ODB) $(TOP_PLACED_ODB)
	scripts/layout_picture.sh $(LANE_PLACED_ODB) runs/pictures/astc_lane_place.png
	scripts/layout_picture.sh $(TOP_PLACED_ODB) runs/pictures/astc_encoder_place.png $(LANE_VIEWS)

# The routed top, and a close-up of the spine's west end with the resolve
# port and the tile buffer.
.PHONY: pictures-final
pictures-final: | $(TOP_RESULTS)/6_final.odb
	scripts/final_picture.sh $(TOP_RESULTS)/6_final.odb runs/pictures/astc_encoder_final.png runs/pictures/astc_encoder_west.png

clean:
	rm -rf build/signoff build/flow build/handoff
