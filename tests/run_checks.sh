#!/usr/bin/env bash
# Checks run on every landing: unit tests, sign-off groups on the sources, the
# bank flow through legalized placement with its floorplan checks, and the early
# constraint checks of both levels.
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
source tests/lib/steps.sh
step_logs=build/ci

# A sign-off run fails with a non-zero exit (FAIL or ERROR); PARTIAL and OPEN
# exit 0.
signoff_step() {
    local out=$1
    shift
    signoff run "$@" --out "$out"
}

step model-unit bash tests/units/model/run.sh
step cases make --no-print-directory cases
step fp-unit bash tests/units/fp/run.sh
step bank-unit bash tests/units/bank/run.sh
step config-unit bash tests/units/config/run.sh
step top-unit bash tests/units/top/run.sh
step latency bash tests/latency/run.sh
step budgets-selftest bash tests/budgets/selftest.sh
step budgets-doc-selftest bash tests/budgets/selftest_doc.sh
step top-function signoff_step build/ci/top-function signoff/gsu_top.toml --only lock,design,bench,coverage,mutants
step bank-function signoff_step build/ci/bank-function signoff/gsu_bank.toml --only lock,design,bench
step bank-place make --no-print-directory bank-place
step bank-flow-checks make --no-print-directory bank-flow-checks
step bank-floorplan make --no-print-directory bank-check
step bank-early make --no-print-directory bank-early
step top-early make --no-print-directory top-early

echo
if ((failed)); then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
