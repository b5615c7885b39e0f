#!/bin/bash
# Four-state simulation of astc_encoder from an unknown start: tb/xcheck/run.sh [RTL_DIR]

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

rtl=${1:-rtl}
out=build/tb/xcheck
if [ -z "${FLOW_HOME:-}" ]; then
    echo "XCHECK FAIL: FLOW_HOME is not set" >&2
    exit 1
fi
models=$FLOW_HOME/platforms/asap7/verilog

for tool in iverilog vvp; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "XCHECK FAIL: $tool not found" >&2
        exit 1
    fi
done

for file in "$models/fakeram_256x128.v" "$models/fakeram7_256x32.v" "$rtl/astc_encoder.v" "$rtl/astc_lane.v" tb/xcheck/astc_encoder_xcheck_tb.v; do
    if [ ! -f "$file" ]; then
        echo "XCHECK FAIL: missing $file" >&2
        exit 1
    fi
done

mkdir -p "$out"

# Icarus in SystemVerilog mode rejects the edge-sensitive path in the SRAM models'
# specify blocks, so the models are read with those blocks left out.
iverilog -g2012 -o "$out/xcheck.vvp" -s astc_encoder_xcheck_tb -I "$rtl" \
    "$rtl"/*.v \
    <(sed '/^ *specify/,/^ *endspecify/d' "$models/fakeram_256x128.v") \
    <(sed '/^ *specify/,/^ *endspecify/d' "$models/fakeram7_256x32.v") \
    tb/xcheck/astc_encoder_xcheck_tb.v

# The bench prints XCHECK PASS only when it reaches its end with no error.
status=0
timeout 900 vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 || status=$?
grep -v "^warning: ce_in=1" "$out/xcheck.log" | tail -n 20
if [ "$status" -ne 0 ]; then
    echo "XCHECK FAIL: simulator exit status $status" >&2
    exit 1
fi
if grep -q "XCHECK FAIL" "$out/xcheck.log" || ! grep -q "^XCHECK PASS" "$out/xcheck.log"; then
    exit 1
fi
