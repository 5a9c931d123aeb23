#!/usr/bin/env bash
# Scan shift through every chain of the bank or the top (Icarus, gate level)
#   tests/scan/run.sh bank [BANK_NETLIST]
#   tests/scan/run.sh top [TOP_NETLIST [BANK_NETLIST]]
# Exit 0 when every chain passes, 1 on a miss, 2 when the check cannot run.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
entries=${GSU_ENTRIES:-4096}
bank_final=$root/build/bankflow/results/asap7/gsu_bank/entries$entries/6_final.v
top_final=$root/build/topflow/results/asap7/gsu_top/entries$entries/6_final.v

level=${1:-}
shift || true
case $level in
    bank)
        netlist=${1:-$bank_final}
        options=(--netlist "$netlist")
        ;;
    top)
        netlist=${1:-$top_final}
        options=(--netlist "$netlist" --bank "${2:-$bank_final}")
        ;;
    *)
        echo "usage: $0 bank|top [netlist...]" >&2
        exit 2
        ;;
esac

command -v python3 >/dev/null || { echo "scan: python3 not found" >&2; exit 2; }
out=${SCAN_OUT:-$root/build/scan/$level}
python3 "$root/tests/scan/scan.py" "$level" "${options[@]}" --out "$out"
