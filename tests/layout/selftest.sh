#!/usr/bin/env bash
# The layout figures must fail on a moved bank, a tightened limit and a missing database.
# Usage: tests/layout/selftest.sh [TOP_DB] [BANK_DB]
set -uo pipefail
cd "$(dirname "$0")/../.."

top=${1:-build/topflow/results/asap7/gsu_top/entries4096/6_final.odb}
bank=${2:-build/bankflow/results/asap7/gsu_bank/entries4096/6_final.odb}
work=build/layout/selftest
mkdir -p "$work"
source tests/lib/expect.sh
expect_grep="^MISS\|cannot run"

figures() {
    openroad -python -no_splash -exit tests/layout/figures.py "$@"
}

openroad -python -no_splash -exit tests/layout/moved_bank.py "$top" "$work/moved.odb" u_bank_h3 6 \
    >"$work/copy.log" 2>&1 || { echo "FAIL cannot move the bank (see $work/copy.log)"; exit 1; }

expect 0 top figures top --db "$top" --out "$work/top.json"
expect 1 top-moved figures top --db "$work/moved.odb" --out "$work/moved.json"
expect 0 bank figures bank --db "$bank" --out "$work/bank.json"
expect 1 bank-slvt figures bank --db "$bank" --slvt-max -1 --out "$work/slvt.json"
expect 1 bank-start figures bank --db "$bank" --utilization 50 --out "$work/start.json"
expect 2 missing figures bank --db "$work/none.odb" --out "$work/missing.json"
exit $failed
