#!/bin/bash
# usage: scripts/scan_shift.sh astc_lane|astc_encoder [NETLIST [LANE_NETLIST]]

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-}
variant=${FLOW_VARIANT:-base}
results=$root/build/flow/results/asap7
netlist=${2:-$results/$design/$variant/6_final.v}
lane_netlist=${3:-$results/astc_lane/${LANE_VARIANT:-$variant}/6_final.v}
work=$root/build/scan_shift/$design
timeout_minutes=${SCAN_SHIFT_TIMEOUT:-120}

fail() {
    echo "ERROR: $*"
    echo "scan_shift $design: FAIL"
    exit 1
}

case $design in
    astc_lane)
        netlists=("$netlist")
        modules=(astc_lane)
        defines=()
        ;;
    astc_encoder)
        netlists=("$netlist" "$lane_netlist")
        modules=(astc_encoder astc_lane)
        defines=(-DENCODER)
        ;;
    *)
        echo "usage: scripts/scan_shift.sh astc_lane|astc_encoder [NETLIST [LANE_NETLIST]]"
        echo "scan_shift: FAIL"
        exit 1
        ;;
esac

# tools and inputs
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in openroad iverilog vvp timeout; do
    command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done
models=$FLOW_HOME/platforms/asap7/verilog
cells=(
    "$models/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
    "$models/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    "$models/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v"
    "$models/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    "$models/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
    "$models/stdcell/empty.v"
)
srams=("$models/fakeram_256x128.v" "$models/fakeram7_256x32.v")
bench=$root/scripts/scan_shift
for file in "${netlists[@]}" "${cells[@]}" "${srams[@]}" \
    "$bench/trace_chains.tcl" "$bench/scan_shift_tb.v" "$bench/flop_delay.v"; do
    [ -f "$file" ] || fail "missing $file"
done

rm -rf "$work"
mkdir -p "$work"

# chains from the netlist
DESIGN=$design NETLISTS="${netlists[*]}" CHAINS=$work/chains.txt \
    openroad -exit -no_init -threads 1 "$bench/trace_chains.tcl" >"$work/trace.log" 2>&1
trace_status=$?
grep -E '^(chain |Chains:|ERROR)' "$work/trace.log"
[ $trace_status -eq 0 ] || fail "chain trace failed, see $work/trace.log"
grep -q '^Chain trace PASS' "$work/trace.log" || fail "chain trace gave no result, see $work/trace.log"
chains=$(wc -l <"$work/chains.txt")
[ "$chains" -gt 0 ] || fail "no chains traced"

# The models exist for RVT only. Other flavors share the function, so they
# are mapped onto it, and registers onto the delayed wrappers.
sim_netlists=()
for index in "${!netlists[@]}"; do
    copy=$work/${modules[$index]}.sim.v
    sed -E \
        -e 's/\b(SDFHx[0-9]|DFFHQNx[0-9]|DFFASRHQNx1)_ASAP7_75t_(R|L|SL)\b/\1_delayed/g' \
        -e 's/\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g' \
        "${netlists[$index]}" >"$copy" || fail "cannot rewrite ${netlists[$index]}"
    sim_netlists+=("$copy")
done

# Icarus rejects the edge-sensitive paths in the SRAM models' specify
# blocks, so those blocks are left out as the models are read.
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
    -P scan_shift_tb.CHAINS="$chains" "${defines[@]}" \
    "$bench/scan_shift_tb.v" "$bench/flop_delay.v" "${sim_netlists[@]}" "${cells[@]}" \
    <(sed '/^ *specify/,/^ *endspecify/d' "${srams[0]}") \
    <(sed '/^ *specify/,/^ *endspecify/d' "${srams[1]}") \
    >"$work/compile.log" 2>&1
compile_status=$?
# The cell models' 'ifnone' edge paths only matter with specify delays on
grep -v 'sorry: ifnone with an edge-sensitive path' "$work/compile.log"
[ $compile_status -eq 0 ] || fail "compile failed, see $work/compile.log"

timeout "${timeout_minutes}m" vvp -n "$work/scan_shift.vvp" +chains="$work/chains.txt" \
    >"$work/simulation.log" 2>&1
simulation_status=$?
# The SRAM models warn on every access with an unknown address during shift
grep -v '^warning: ce_in=' "$work/simulation.log"
[ $simulation_status -ne 124 ] || fail "simulation timed out after $timeout_minutes minutes"
[ $simulation_status -eq 0 ] || fail "simulation exited with $simulation_status"
if grep -q '^FAIL\|SCAN SHIFT FAIL' "$work/simulation.log"; then
    fail "mismatches in the simulation"
fi
grep -q '^SCAN SHIFT PASS' "$work/simulation.log" || fail "simulation gave no result"

echo "scan_shift $design: PASS"
