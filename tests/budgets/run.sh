#!/usr/bin/env bash
# Bank port budgets against the eight contexts of the flat design
set -uo pipefail

cd "$(dirname "$0")/../.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
out=build/budgets
bank_sdc=constraints/gsu_bank.sdc
bank_netlist=build/bankflow/results/asap7/gsu_bank/entries4096/6_final.v
from=
corners="slow fast"
modes="func shift"
flat_args=()

usage() {
    cat <<EOF
usage: tests/budgets/run.sh [options] [flat options]
  --bank-sdc FILE   the bank's constraints ($bank_sdc)
  --from DIR        take the flat sessions of tests/flat/run.sh from DIR
                    (build/flat) instead of running them into $out/flat
  --out DIR         $out
Every other option goes to tests/flat/run.sh (see there).
EOF
}

while [ $# -gt 0 ]; do
    case $1 in
        --bank-sdc) bank_sdc=$2; shift 2 ;;
        --from) from=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --bank-netlist) bank_netlist=$2; flat_args+=("$1" "$2"); shift 2 ;;
        --corners) corners=$2; flat_args+=("$1" "$2"); shift 2 ;;
        --modes) modes=$2; flat_args+=("$1" "$2"); shift 2 ;;
        --no-spef) flat_args+=("$1"); shift ;;
        -h|--help) usage; exit 0 ;;
        --*) [ $# -ge 2 ] || { usage >&2; exit 2; }; flat_args+=("$1" "$2"); shift 2 ;;
        *) usage >&2; exit 2 ;;
    esac
done

fail() {
    echo "budgets: $*" >&2
    exit 2
}

for tool in sta python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
for file in "$bank_sdc" "$bank_netlist" /opt/signoff/sdc.tcl; do
    [ -f "$file" ] || fail "$file missing"
done
mkdir -p "$out"
rm -f "$out"/bank_*.sdc "$out"/bank_*.log "$out"/result.json "$out"/table.txt

# budgets as OpenSTA reads them from the bank's SDC
libraries=
for vt in LVT RVT; do
    libraries="$libraries $lib/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz $lib/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz"
    libraries="$libraries $lib/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz $lib/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib"
    libraries="$libraries $lib/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz"
done
sdc_args=()
for mode in $modes; do
    BUDGET_LIBERTY="$libraries $lib/fakeregfile_128x64.lib" BUDGET_BANK_NETLIST=$bank_netlist \
        BUDGET_SDC=$bank_sdc BUDGET_MODE=$mode BUDGET_OUT=$out/bank_$mode.sdc \
        timeout 600 sta -no_init -no_splash -threads 1 -exit tests/budgets/bank_sdc.tcl \
        > "$out/bank_$mode.log" 2>&1 || fail "reading $bank_sdc in mode $mode failed (see $out/bank_$mode.log)"
    sdc_args+=(--sdc "$mode=$out/bank_$mode.sdc")
done

# the flat sessions
if [ -z "$from" ]; then
    from=$out/flat
    bash tests/flat/run.sh "${flat_args[@]}" --out "$from"
    status=$?
    # Slack misses of the flat design are the flat check's business.
    [ "$status" -le 1 ] || fail "the flat sessions did not run"
fi

python3 tests/budgets/budgets.py "${sdc_args[@]}" --flat "$from" --corners "$corners" \
    --modes "$modes" --out "$out"
