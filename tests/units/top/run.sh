#!/usr/bin/env bash
# Smoke test of gsu_top under Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/units/top"
work="$root/build/top/smoke"
standins="$root/build/top/standins"

fail() {
    echo "FAIL: $*" >&2
    exit 1
}

command -v verilator >/dev/null || fail "verilator not found"
command -v timeout >/dev/null || fail "timeout not found"

cell_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

sources=(
    "$root/rtl/gsu_top.v"
    "$root/rtl/gsu_scatter_front.v"
    "$root/rtl/gsu_core_control.v"
    "$root/rtl/gsu_drain_fifo.v"
    "$root/rtl/gsu_bus_register.v"
    "$root/rtl/gsu_reset_sync.v"
    "$root/rtl/gsu_clock_gate.v"
)
[[ -f "$cell_model" ]] || fail "clock-gate cell model $cell_model not found"
options=(-v "$cell_model")

# GSU_ENTRIES sets another bank size
if [[ -n "${GSU_ENTRIES:-}" ]]; then
    options+=(+define+GSU_ENTRIES="$GSU_ENTRIES")
fi

# Real APB block and banks where they exist, else the stand-ins. Set
# GSU_TOP_STANDINS=1 to force the stand-ins. Other modules are found by name
# in rtl/ and sim/.
if [[ "${GSU_TOP_STANDINS:-0}" != 1 && -f "$root/rtl/gsu_config.v" ]]; then
    sources+=("$root/rtl/gsu_config.v")
    config=real
else
    sources+=("$standins/gsu_config.v")
    config=stand-in
fi

if [[ "${GSU_TOP_STANDINS:-0}" != 1 && -f "$root/rtl/gsu_bank.v" ]]; then
    sources+=("$root/rtl/gsu_bank.v" "$root/sim/fakeregfile_128x64.v")
    options+=(+define+REAL_BANK)
    bank=real
else
    sources+=("$standins/gsu_bank.v")
    bank=stand-in
fi

for file in "${sources[@]}" "$here/gsu_top_smoke_tb.sv"; do
    [[ -f "$file" ]] || fail "missing $file"
done

echo "banks: $bank, APB block: $config, entries: ${GSU_ENTRIES:-default}"

rm -rf "$work"
mkdir -p "$work"
cd "$work"

timeout 1200 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --timescale 1ps/1ps \
    -I"$root/rtl" -I"$root/tb" -y "$root/rtl" -y "$root/sim" --top-module gsu_top_smoke_tb -o smoke \
    "${options[@]}" "${sources[@]}" "$here/gsu_top_smoke_tb.sv" >build.log 2>&1 \
    || { tail -40 build.log >&2; fail "build failed, see $work/build.log"; }

status=0
timeout 1800 ./obj_dir/smoke "$@" >run.log 2>&1 || status=$?
cat run.log
[[ $status -eq 0 ]] || fail "simulation exited with $status"
grep -q '^PASS gsu_top smoke test' run.log || fail "no PASS line"
echo "OK"
