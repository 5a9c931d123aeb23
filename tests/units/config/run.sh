#!/usr/bin/env bash
# Unit tests of gsu_config: Verilator over several seeds, then Icarus
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${OUT_DIR:-$root/build/config/run}
seeds=${SEEDS:-"1 2 3 4 5 6 7 8 9 10 11 12"}
icarus_seeds=${ICARUS_SEEDS:-"101 102"}

for tool in verilator iverilog vvp timeout; do
    command -v "$tool" >/dev/null || { echo "run: $tool not found" >&2; exit 2; }
done

sources=("$here/config_tb.sv")
for file in gsu_config.v gsu_apb_regs.v gsu_config_core.v gsu_sync.v gsu_reset_sync.v; do
    sources+=("$rtl/$file")
done
for file in "${sources[@]}"; do
    [ -f "$file" ] || { echo "run: $file missing" >&2; exit 2; }
done

rm -rf "$out"
mkdir -p "$out"

# builds
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --build-jobs 4 \
        -Mdir "$out/verilator" --top-module config_tb -I"$rtl" -I"$root/tb" "${sources[@]}" -o config_tb \
        > "$out/verilator_build.log" 2>&1; then
    echo "run: Verilator build failed, see $out/verilator_build.log" >&2
    exit 1
fi

if ! iverilog -g2012 -o "$out/config_tb.vvp" -I"$rtl" -I"$root/tb" "${sources[@]}" > "$out/icarus_build.log" 2>&1; then
    echo "run: Icarus build failed, see $out/icarus_build.log" >&2
    exit 1
fi

# A run passes only when the bench's last line is BENCH PASS and nothing
# failed. The simulators' own closing lines are left out.
check_log() {
    local log=$1
    [ "$(grep -v -e '^- ' -e 'finish called at' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'FAIL' "$log"
}

failed=0
run_one() {
    local name=$1
    shift
    local log=$out/$name.log
    timeout 300 "$@" > "$log" 2>&1 || true
    if check_log "$log"; then
        echo "$name: pass ($(grep -m1 'pclk phase' "$log" | sed 's/.*pclk phase/pclk phase/'))"
    else
        echo "$name: FAIL, see $log"
        grep -m5 'FAIL' "$log" || tail -n 3 "$log"
        failed=1
    fi
}

for seed in $seeds; do
    run_one "verilator_seed$seed" "$out/verilator/config_tb" "+seed=$seed"
done
for seed in $icarus_seeds; do
    run_one "icarus_seed$seed" vvp -n "$out/config_tb.vvp" "+seed=$seed"
done

if [ $failed -ne 0 ]; then
    echo "config unit tests: FAIL"
    exit 1
fi
echo "config unit tests: PASS"
