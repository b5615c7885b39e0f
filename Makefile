# Putumayo-ASTC: model, simulation, physical flow and sign-off

PYTHON ?= python3
SIGNOFF ?= signoff
export TMPDIR ?= /tmp
export PYTHONDONTWRITEBYTECODE = 1

.PHONY: all tables vectors model-test bench-lane bench-top bench xcheck early-lane early-top pictures ci clean

all: ci

# model and generated inputs
tables:
	$(PYTHON) model/gen_tables.py

vectors:
	$(PYTHON) model/gen_vectors.py

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

# simulation under sign-off
bench-lane:
	$(SIGNOFF) run signoff/astc_lane.toml --only lock,design,bench,mutants --out build/signoff/astc_lane.bench

bench-top:
	$(SIGNOFF) run signoff/astc_encoder.toml --only lock,design,bench,mutants --out build/signoff/astc_encoder.bench

bench: bench-lane bench-top

# four-state run of the whole encoder
xcheck:
	bash tb/xcheck/run.sh

include flow/flow.mk

# constraints and taps before routing
early-lane: | $(LANE_PLACED_ODB)
	$(SIGNOFF) run signoff/astc_lane.toml --early $(LANE_PLACED_ODB) --out build/signoff/astc_lane.early

early-top: | $(TOP_SYNTH_NETLIST)
	$(SIGNOFF) run signoff/astc_encoder.toml --early $(TOP_SYNTH_NETLIST) --out build/signoff/astc_encoder.early

ci: model-test bench xcheck check-lane-floorplan early-lane early-top

# layout pictures for the runs record
pictures: | $(LANE_PLACED_ODB) $(TOP_PLACED_ODB)
	scripts/layout_picture.sh $(LANE_PLACED_ODB) runs/pictures/astc_lane_place.png
	scripts/layout_picture.sh $(TOP_PLACED_ODB) runs/pictures/astc_encoder_place.png $(LANE_VIEWS)

clean:
	rm -rf build/signoff build/flow
