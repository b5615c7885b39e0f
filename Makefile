# Putumayo-ASTC: model, simulation, physical flow and sign-off

PYTHON ?= python3
SIGNOFF ?= signoff
export TMPDIR ?= /tmp
export PYTHONDONTWRITEBYTECODE = 1

.PHONY: all tables vectors model-test bench-lane bench-top bench xcheck early-lane early-top ci signoff clean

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
	$(SIGNOFF) run signoff/astc_lane.toml --only lock,design,bench --out build/signoff/astc_lane.bench

bench-top:
	$(SIGNOFF) run signoff/astc_encoder.toml --only lock,design,bench --out build/signoff/astc_encoder.bench

bench: bench-lane bench-top

# four-state run of the whole encoder
xcheck:
	bash tb/xcheck/run.sh

include flow/flow.mk

# constraints and taps before routing
early-lane: lane-place
	$(SIGNOFF) run signoff/astc_lane.toml --early $(LANE_PLACED_ODB)

early-top: top-synth
	$(SIGNOFF) run signoff/astc_encoder.toml --early $(TOP_SYNTH_NETLIST)

ci: model-test bench xcheck check-lane-floorplan early-lane early-top

clean:
	rm -rf build/signoff build/flow
