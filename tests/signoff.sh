#!/usr/bin/env bash
# Both levels from the sources to GDS, then the sign-off command on each and
# the project's own checks. Prints one line per step and exits 1 if any step
# missed. Set SIGNOFF_REUSE=1 to keep what build/ already holds.
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/signoff-all
mkdir -p "$out"
source tests/lib/steps.sh
step_logs=$out
step_tail=5
step_grep="^FIGURE\|^SIGNOFF"

# Only SIGNOFF PASS passes; OPEN and PARTIAL exit 0 but are misses here.
# SIGNOFF_RELEASE=1 applies the release bars, under which an open item fails.
release=()
if [[ ${SIGNOFF_RELEASE:-0} == 1 ]]; then
    release=(--release)
fi
signoff_pass() {
    local config=$1 folder=$2 cores=$3
    signoff run "$config" --out "$folder" -j "$cores" "${release[@]}" | tee "$folder.verdict"
    tail -n 1 "$folder.verdict" | grep -q "^SIGNOFF PASS"
}

# A background job's exit status, with its log
wait_job() {
    local status=0
    wait "$1" || status=$?
    cat "$2"
    return "$status"
}

# builds
if [[ ${SIGNOFF_REUSE:-0} != 1 ]]; then
    rm -rf build/bankflow build/topflow build/handoff
fi
# The top reads the committed bank views, so its flow up to the detailed
# route runs beside the bank's; its ECO stage and GDS merge need the routed
# bank. Pinned at 8 and 12 threads, the two overlap for the bank's hour,
# mostly while the top synthesizes, builds its tree or routes globally,
# which use one thread or a few.
make --no-print-directory top-route > "$out/top-route.make.log" 2>&1 &
top_route=$!
step bank-flow make --no-print-directory bank-final
step bank-views make --no-print-directory bank-views

# the sign-off command on the bank, beside the top's flow
# The bank's run takes about 25 minutes on 3 cores; the top's flow is
# pinned at 12 threads and uses them only while it places and routes.
mkdir -p build/signoff
signoff_pass signoff/gsu_bank.toml build/signoff/gsu_bank 3 > "$out/signoff-bank.job.log" 2>&1 &
signoff_bank=$!

step top-route wait_job "$top_route" "$out/top-route.make.log"
step top-flow make --no-print-directory top-final
step top-views make --no-print-directory top-views

# the sign-off command on the top, beside the own checks
# The top's run is mostly its drc, on 10 cores; the own checks use the rest.
signoff_pass signoff/gsu_top.toml build/signoff/gsu_top 10 > "$out/signoff-top.job.log" 2>&1 &
signoff_top=$!

# own checks
step latency bash tests/latency/run.sh
step fourstate bash tests/fourstate/run.sh
step fourstate-gate bash tests/fourstate/run.sh --gate
step scan-bank bash tests/scan/run.sh bank
step scan-top bash tests/scan/run.sh top
step flat bash tests/flat/run.sh
step budgets bash tests/budgets/run.sh
step bus-plan openroad -python -no_splash -exit -threads 4 tests/busplan/bus_plan.py
step layout-bank openroad -python -no_splash -exit tests/layout/figures.py bank
step layout-top openroad -python -no_splash -exit tests/layout/figures.py top
step signoff-bank wait_job "$signoff_bank" "$out/signoff-bank.job.log"
step signoff-top wait_job "$signoff_top" "$out/signoff-top.job.log"

echo
if ((failed)); then
    echo "missed: ${failures[*]}"
fi
echo "$passed passed, $failed missed"
((failed == 0))
