#!/bin/bash
# usage: scripts/flat_timing.sh [--no-parasitics] [TOP_NETLIST LANE_NETLIST [TOP_SPEF LANE_SPEF]]

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
parasitics=1
if [ "${1:-}" = "--no-parasitics" ]; then
    parasitics=0
    shift
fi
variant=${FLOW_VARIANT:-base}
results=$root/build/flow/results/asap7
top_netlist=${1:-$results/astc_encoder/$variant/6_final.v}
lane_variant=${LANE_VARIANT:-$variant}
lane_netlist=${2:-$results/astc_lane/$lane_variant/6_final.v}
top_spef=${3:-$results/astc_encoder/$variant/6_final.spef}
lane_spef=${4:-$results/astc_lane/$lane_variant/6_final.spef}
work=$root/build/flat_timing
timeout_minutes=${FLAT_TIMING_TIMEOUT:-30}

fail() {
    echo "ERROR: $*"
    echo "flat_timing: FAIL"
    exit 1
}

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in sta timeout; do
    command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done
inputs=("$top_netlist" "$lane_netlist")
if [ $parasitics -eq 1 ]; then
    inputs+=("$top_spef" "$lane_spef")
else
    top_spef=
    lane_spef=
fi
for file in "${inputs[@]}" "$root/scripts/flat_timing.tcl" \
    "$root/constraints/astc_encoder.func.sdc" "$root/constraints/astc_encoder.shift.sdc"; do
    [ -f "$file" ] || fail "missing $file"
done

rm -rf "$work"
mkdir -p "$work"
if [ $parasitics -eq 0 ]; then
    echo "******** NO PARASITICS: dry run on unextracted netlists, ideal clocks ********"
fi

# One session for each mode and corner, as sign-off runs them
for session in func:slow func:fast shift:slow shift:fast; do
    mode=${session%:*}
    corner=${session#*:}
    log=$work/$mode.$corner.log
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_WORK=$work \
        FLAT_TOP_NETLIST=$top_netlist FLAT_LANE_NETLIST=$lane_netlist \
        FLAT_TOP_SPEF=$top_spef FLAT_LANE_SPEF=$lane_spef \
        timeout "${timeout_minutes}m" sta -no_init -exit "$root/scripts/flat_timing.tcl" >"$log" 2>&1
    status=$?
    grep -E '^(ERROR|Error)' "$log"
    [ $status -ne 124 ] || fail "$mode $corner timed out after $timeout_minutes minutes"
    [ $status -eq 0 ] || fail "$mode $corner session exited with $status, see $log"
    grep -q "^Error" "$log" && fail "$mode $corner session reported an error, see $log"
    grep '^RESULT' "$log" | cut -d' ' -f2- >>"$work/results.txt"
done

# table: every row present, slack and annotation judged
table=$work/flat_timing.txt
errors=0
printf '%-6s %-5s %-6s %10s  %s\n' mode corner check slack_ps endpoint >"$table"
for row in func:slow:setup func:slow:hold func:fast:hold shift:slow:setup shift:slow:hold shift:fast:hold; do
    IFS=: read -r mode corner check <<<"$row"
    line=$(grep "^$mode $corner $check " "$work/results.txt")
    if [ -z "$line" ]; then
        echo "ERROR: no $check result for $mode at $corner"
        errors=$((errors + 1))
        continue
    fi
    read -r _ _ _ slack endpoint <<<"$line"
    if [ "$slack" = none ]; then
        echo "ERROR: no constrained $check path for $mode at $corner"
        errors=$((errors + 1))
        continue
    fi
    printf '%-6s %-5s %-6s %10s  %s\n' "$mode" "$corner" "$check" "$slack" "$endpoint" >>"$table"
    if awk -v slack="$slack" 'BEGIN { exit !(slack < 0) }'; then
        echo "ERROR: $mode $corner $check slack $slack ps at $endpoint"
        errors=$((errors + 1))
    fi
done
while read -r mode corner _ count; do
    if [ "$count" != 0 ] && [ $parasitics -eq 1 ]; then
        echo "ERROR: $mode $corner: $count unannotated drivers, see $work/annotation.$mode.$corner.rpt"
        errors=$((errors + 1))
    fi
done < <(grep ' unannotated ' "$work/results.txt")
[ "$(grep -c ' unannotated ' "$work/results.txt")" -eq 4 ] || {
    echo "ERROR: annotation result missing"
    errors=$((errors + 1))
}
# the register that each session's port budgets count from
grep ' reference ' "$work/results.txt" | sed 's/^/port reference: /' >>"$table"
if [ $parasitics -eq 1 ] && [ "$(grep -c ' reference ' "$work/results.txt")" -ne 4 ]; then
    echo "ERROR: port reference register missing"
    errors=$((errors + 1))
fi
cat "$table"

if [ $parasitics -eq 0 ]; then
    echo "******** NO PARASITICS: these figures are not a flat timing result ********"
    echo "flat_timing: FAIL (dry run without parasitics)"
    exit 1
fi
[ $errors -eq 0 ] || fail "$errors errors"
echo "flat_timing: PASS"
