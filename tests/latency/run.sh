#!/usr/bin/env bash
# Scatter and drain latencies of all eight banks (Icarus)
set -euo pipefail

cd "$(dirname "$0")/../.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=build/latency
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

for tool in iverilog vvp timeout; do
    command -v "$tool" >/dev/null || { echo "latency: $tool not found" >&2; exit 2; }
done
for file in tests/latency/gsu_latency_tb.sv rtl/gsu_top.v rtl/gsu_bank.v sim/fakeregfile_128x64.v "$cells"; do
    [ -f "$file" ] || { echo "latency: $file missing" >&2; exit 2; }
done

mkdir -p "$out"
rm -f "$out/latency.vvp" "$out/latency.log"

# The kit model's edge paths draw "sorry" notes from Icarus, which we filter.
if ! iverilog -g2012 -I rtl -I tb -s gsu_latency_tb -o "$out/latency.vvp" \
        tests/latency/gsu_latency_tb.sv rtl/*.v sim/fakeregfile_128x64.v "$cells" \
        > "$out/compile.log" 2>&1; then
    cat "$out/compile.log" >&2
    echo "latency: compile failed" >&2
    exit 1
fi
grep -v "sorry: ifnone with an edge-sensitive path" "$out/compile.log" | grep -i "error" >&2 && exit 1

status=0
timeout 600 vvp -n "$out/latency.vvp" > "$out/latency.log" 2>&1 || status=$?
grep -v '\$finish called' "$out/latency.log"
if [ "$status" -ne 0 ]; then
    echo "latency: simulation exited with $status" >&2
    exit 1
fi
if grep -q "LATENCY FAIL\|ERROR" "$out/latency.log" || ! grep -q "^LATENCY PASS" "$out/latency.log"; then
    exit 1
fi
