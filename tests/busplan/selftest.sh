#!/usr/bin/env bash
# The bus plan check must fail on broken copies of the top and on a missing database.
# Usage: tests/busplan/selftest.sh [DB] [extra options of bus_plan.py, such as --placed]
set -uo pipefail
cd "$(dirname "$0")/../.."

db=${1:-build/topflow/results/asap7/gsu_top/entries4096/6_final.odb}
shift $(($# > 0 ? 1 : 0))
work=build/busplan/selftest
mkdir -p "$work"
source tests/lib/expect.sh
expect_grep="^MISMATCH\|^FIGURE bus_plan_mismatches\|cannot run"

plan() {
    openroad -python -no_splash -exit -threads 4 tests/busplan/bus_plan.py --work "$work" "$@"
}

openroad -python -no_splash -exit tests/busplan/bad_copies.py "$db" "$work" >"$work/copies.log" 2>&1 \
    || { echo "FAIL cannot make the broken copies (see $work/copies.log)"; exit 1; }

expect 0 good plan --db "$db" --out "$work/good.rst" "$@"
expect 1 bypass plan --db "$work/bad_bypass.odb" --out "$work/bypass.rst" "$@"
expect 1 station plan --db "$work/bad_station.odb" --out "$work/station.rst" "$@"
expect 2 missing plan --db "$work/none.odb" --out "$work/missing.rst" "$@"
exit $failed
