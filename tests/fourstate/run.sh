#!/usr/bin/env bash
# Control outputs of gsu_top after power-up and reset, four-state (Icarus)
#   tests/fourstate/run.sh [RTL_FOLDER]
#   tests/fourstate/run.sh --gate [TOP_NETLIST [BANK_NETLIST]]
# Exit 0 when no control output is ever unknown after the resets, 1 when one
# is, 2 when the check cannot run.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/fourstate
entries=${GSU_ENTRIES:-4096}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

cannot() {
    echo "fourstate: cannot run: $*" >&2
    exit 2
}

for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || cannot "$tool not found"
done

mode=rtl
if [[ ${1:-} == --gate ]]; then
    mode=gate
    shift
fi
# The gate-level top costs about a minute per 100 pclk cycles, so it is
# checked for 300 (3 us, past the zeroing after reset) unless told otherwise.
out=${FOURSTATE_OUT:-$root/build/fourstate}
check_pclks=${CHECK_PCLKS:-3000}
if [[ $mode == gate ]]; then
    [[ -z ${FOURSTATE_OUT:-} ]] && out=$root/build/fourstate/gate
    check_pclks=${CHECK_PCLKS:-300}
fi
mkdir -p "$out"
rm -f "$out/result.json" "$out/sim.log"

# sources
options=(-g2012 -I "$root/tb" -s fourstate_tb -o "$out/fourstate.vvp")
sources=("$here/fourstate_tb.v" "$root/sim/fakeregfile_128x64.v")
if [[ $mode == rtl ]]; then
    rtl=$(cd "${1:-$root/rtl}" 2>/dev/null && pwd) || cannot "no RTL folder ${1:-}"
    # file list, include folders and defines of design.json, with rtl/ moved to the given folder
    listing=$(python3 - "$root/design.json" "$rtl" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
folder = sys.argv[2]
moved = lambda path: folder + path[3:] if path.startswith("rtl/") or path == "rtl" else path
for path in design["files"]:
    print("file", moved(path))
for path in design.get("inc", []):
    print("inc", moved(path))
for define in design.get("defines", []):
    print("define", define)
PY
) || cannot "design.json unreadable"
    while read -r kind value; do
        case $kind in
            file) sources+=("$value") ;;
            inc) options+=(-I "$value") ;;
            define) options+=(-D "$value") ;;
        esac
    done <<< "$listing"
    sources+=("$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v")
else
    top=${1:-$root/build/topflow/results/asap7/gsu_top/entries$entries/6_final.v}
    bank=${2:-$root/build/bankflow/results/asap7/gsu_bank/entries$entries/6_final.v}
    python3 "$root/tests/scan/cells.py" "$out/cells.v" || cannot "cell models"
    sources+=("$out/cells.v" "$top" "$bank")
fi
for file in "${sources[@]}"; do
    [[ -f $file ]] || cannot "$file missing"
done

# The kit models' edge paths draw "sorry" notes from Icarus, which we drop.
if ! iverilog "${options[@]}" "${sources[@]}" > "$out/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$out/compile.log" | head -20 >&2
    cannot "compile failed, see $out/compile.log"
fi

status=0
timeout "${FOURSTATE_TIMEOUT:-1800}" vvp -n "$out/fourstate.vvp" +check_pclks="$check_pclks" \
    > "$out/sim.log" 2>&1 || status=$?
[[ $status -eq 0 ]] || cannot "simulation exited with $status, see $out/sim.log"
grep -q "^FOURSTATE done" "$out/sim.log" || cannot "simulation did not finish, see $out/sim.log"

python3 - "$out" "$mode" "${sources[@]}" <<'PY'
import json, re, sys
out, mode, sources = sys.argv[1], sys.argv[2], sys.argv[3:]
names = ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "pready", "pslverr", "scan_out"]
outputs = {}
window = None
for line in open(f"{out}/sim.log"):
    if not line.startswith("FOURSTATE ") or line.strip() == "FOURSTATE done":
        continue
    words = line.split()
    fields = dict(word.split("=", 1) for word in words[1:] if "=" in word)
    if words[1].startswith("release_ns="):
        window = {key: float(value) for key, value in fields.items()}
    elif words[1] in names:
        outputs[words[1]] = {
            "clock": fields["clock"],
            "known_from_cycle": int(fields["known_from"]),
            "known_from_ns": float(fields["known_ns"]),
            "unknown_cycles": int(fields["unknown"]),
            "checked_cycles": int(fields["checked"]),
            "first_unknown_ns": float(fields["first_unknown_ns"]),
            "width": len(fields["unknown_bits"]),
            "unknown_bits": [index for index, bit in enumerate(reversed(fields["unknown_bits"])) if bit == "1"],
        }
    else:
        print(f"fourstate: cannot run: unparsed line {line.strip()!r}", file=sys.stderr)
        sys.exit(2)
missing = [name for name in names if name not in outputs]
if window is None or missing:
    print(f"fourstate: cannot run: no report for {', '.join(missing) or 'the check window'}", file=sys.stderr)
    sys.exit(2)

bad = 0
for name in names:
    result = outputs[name]
    result["passed"] = result["unknown_cycles"] == 0 and result["checked_cycles"] > 0 \
        and result["known_from_cycle"] > 0
    bad += not result["passed"]
    known = (f"known from {result['clock']} cycle {result['known_from_cycle']} "
             f"({result['known_from_ns']:.1f} ns)") if result["known_from_cycle"] > 0 else "unknown at the end"
    unknown = ""
    if result["unknown_cycles"]:
        unknown = f", first unknown at {result['first_unknown_ns']:.1f} ns"
        if result["width"] > 1:
            unknown += f", bits {', '.join(map(str, result['unknown_bits']))}"
    print(f"{name}: {known}, unknown in {result['unknown_cycles']} of {result['checked_cycles']} "
          f"checked cycles{unknown}; {'pass' if result['passed'] else 'FAIL'}")
print(f"resets released at {window['release_ns']:.1f} ns, checked from {window['check_from_ns']:.1f} "
      f"to {window['check_to_ns']:.1f} ns")
print(f"FIGURE fourstate_unknown_outputs {bad}")
json.dump({"mode": mode, "sources": sources, "window_ns": window, "outputs": outputs,
           "fourstate_unknown_outputs": bad, "passed": bad == 0},
          open(f"{out}/result.json", "w"), indent=2)
sys.exit(1 if bad else 0)
PY
status=$?
[[ $status -le 1 ]] || exit 2
exit $status
