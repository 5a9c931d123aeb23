#!/usr/bin/env bash
# budgets.py on a made-up bank boundary and bank SDC
set -uo pipefail

cd "$(dirname "$0")"
command -v python3 >/dev/null || { echo "selftest: python3 not found" >&2; exit 2; }
timeout 120 python3 -B selftest/test_budgets.py
