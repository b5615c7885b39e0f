#!/usr/bin/env bash
# Lane power on a placed or clock-tree database, with the testbench's activity
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 RESULTS_DIR STAGE OUT_DIR" >&2
    exit 2
fi
stage=$2
case $stage in
    3_place | 4_cts) ;;
    *)
        echo "$stage: stage must be 3_place or 4_cts" >&2
        exit 2
        ;;
esac
database=$(realpath "$1")/$stage.odb
if [ ! -f "$database" ]; then
    echo "$database: no such database" >&2
    exit 1
fi
mkdir -p "$3"
out_dir=$(realpath "$3")
project=$(realpath "$(dirname "$0")/..")
cd "$project"

# sources
design=designs/astc_lane.json
mapfile -t sources < <(jq -r '.files[], .bench.files[]' "$design")
if [ ${#sources[@]} -eq 0 ]; then
    echo "$design: no sources listed" >&2
    exit 1
fi
mapfile -t includes < <(jq -r '.inc[], .bench.inc[] | "-I" + .' "$design")
bench_top=$(jq -r '.bench.top' "$design")
timescale=$(jq -r '.bench.timescale' "$design")
for source in "${sources[@]}"; do
    if [ ! -f "$source" ]; then
        echo "$source: no such file" >&2
        exit 1
    fi
done

# simulation build
# Arrays longer than 4096 are left out of the dump. That keeps the
# testbench's record memory out, and no array of the lane is that long.
echo "building the testbench in $out_dir/obj"
rm -rf "$out_dir/obj"
if ! {
    verilator --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
        --cc --main --exe --prefix Vbench --top-module "$bench_top" -o bench \
        --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
        --trace-saif --trace-max-array 4096 --trace-max-width 4096 \
        --Mdir "$out_dir/obj" "${includes[@]}" "${sources[@]}" scripts/flow_power_dump.sv &&
    make -s -C "$out_dir/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=
} > "$out_dir/build.log" 2>&1; then
    tail -20 "$out_dir/build.log" >&2
    echo "testbench build failed, see $out_dir/build.log" >&2
    exit 1
fi

# simulation
echo "simulating part 0 into $out_dir/lane.saif"
activity=$out_dir/lane.saif
rm -f "$activity"
if ! "$out_dir/obj/bench" +verilator+seed+1 +part=0 +activity="$activity" > "$out_dir/simulation.log" 2>&1; then
    tail -20 "$out_dir/simulation.log" >&2
    echo "simulation failed, see $out_dir/simulation.log" >&2
    exit 1
fi
if ! grep -q '^BENCH PASS' "$out_dir/simulation.log"; then
    tail -20 "$out_dir/simulation.log" >&2
    echo "no BENCH PASS in $out_dir/simulation.log" >&2
    exit 1
fi
if [ ! -s "$activity" ]; then
    echo "$activity: no activity written" >&2
    exit 1
fi

# flow settings
# The typical libraries and the parasitics settings are taken from the flow's
# own makefiles, so that the estimate follows the lane's config.
flow_home=${FLOW_HOME:-/opt/orfs/flow}
flow_setting() {
    make --no-print-directory -f "$flow_home/Makefile" WORK_HOME="$out_dir/flow" \
        DESIGN_CONFIG="$project/flow/astc_lane/config.mk" "print-$1" | sed -n "s/^$1: //p"
}
LIB_FILES=$(flow_setting TC_NLDM_LIB_FILES)
PLATFORM_DIR=$(flow_setting PLATFORM_DIR)
LAYER_PARASITICS_FILE=$(flow_setting LAYER_PARASITICS_FILE)
CLOCK_WIRE_CAP_SCALE=$(flow_setting CLOCK_WIRE_CAP_SCALE)
SDC_FILE=$project/constraints/astc_lane.func.sdc
if [ -z "$LIB_FILES" ] || [ -z "$CLOCK_WIRE_CAP_SCALE" ]; then
    echo "no typical libraries or clock wire scale in the flow's settings" >&2
    exit 1
fi
for file in $LIB_FILES "$LAYER_PARASITICS_FILE" "$SDC_FILE"; do
    if [ ! -f "$file" ]; then
        echo "$file: no such file" >&2
        exit 1
    fi
done

# power
echo "estimating power on $database"
DATABASE=$database
STAGE=$stage
ACTIVITY=$activity
ACTIVITY_SCOPE=${ACTIVITY_SCOPE:-$bench_top/dut}
OUT_DIR=$out_dir
export LIB_FILES PLATFORM_DIR LAYER_PARASITICS_FILE CLOCK_WIRE_CAP_SCALE SDC_FILE
export DATABASE STAGE ACTIVITY ACTIVITY_SCOPE OUT_DIR
rm -f "$out_dir/instances.tsv"
if ! openroad -exit -no_init -no_splash -threads 4 scripts/flow_power.tcl > "$out_dir/power.log" 2>&1; then
    tail -20 "$out_dir/power.log" >&2
    echo "power run failed, see $out_dir/power.log" >&2
    exit 1
fi
if ! grep -q '^power_mw ' "$out_dir/power.log" || [ ! -s "$out_dir/instances.tsv" ]; then
    tail -20 "$out_dir/power.log" >&2
    echo "power run gave no figures, see $out_dir/power.log" >&2
    exit 1
fi
grep -E '^(activity|registers|clock gates|named nets|saif|input|unannotated|power_mw)' "$out_dir/power.log"
