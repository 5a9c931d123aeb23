#!/usr/bin/env python3
"""Copy of a netlist with one scan link cut, two neighbouring scan flops swapped or a
scan_out gate's enable tied high, for showing that tests/scan/run.sh fails"""
import argparse
import re
import sys
from pathlib import Path

FLOP = re.compile(r"(SDFHx\d+_ASAP7_75t_\w+\s+(\\\S+\s|\S+)\s*\()(.*?)\);", re.S)
PIN = r"\.{pin}\(([^()]*)\)"
GATE = re.compile(r"(AND2x\d+_ASAP7_75t_\w+\s+(scan_out\S*gate\s|\\scan_out\S*gate\s)\s*\()(.*?)\);", re.S)


def pin(connections, name):
    """Net on a pin, as written, so an escaped name keeps its closing space"""
    match = re.search(PIN.format(pin=name), connections)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["cut", "swap", "gate"])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--skip", type=int, default=100, help="flops passed over before the change")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    if args.mode == "gate":
        # the first scan_out gate's enable tied high
        gate = GATE.search(text)
        if gate is None:
            print("mutate: no AND2 gate on a scan_out port", file=sys.stderr)
            return 2
        connections = re.sub(PIN.format(pin="B"), ".B(1'b1)", gate.group(3))
        text = text[:gate.start(3)] + connections + text[gate.end(3):]
        print(f"mutate: B of {gate.group(2).strip()} tied high")
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
        return 0
    flops = list(FLOP.finditer(text))
    if len(flops) <= args.skip + 1:
        print(f"mutate: only {len(flops)} scan flops", file=sys.stderr)
        return 2

    if args.mode == "cut":
        # its SI tied low
        target = flops[args.skip]
        connections = re.sub(PIN.format(pin="SI"), ".SI(1'b0)", target.group(3))
        edits = [(target, connections)]
        print(f"mutate: SI of {target.group(2).strip()} tied low")
    else:
        # flop B that takes A's QN directly trades SI with A, so A loops on itself
        by_output = {pin(flop.group(3), "QN").strip(): flop for flop in flops}
        for second in flops[args.skip:]:
            first = by_output.get(pin(second.group(3), "SI").strip())
            if first is not None and first is not second:
                break
        else:
            print("mutate: no directly linked pair of scan flops", file=sys.stderr)
            return 2
        first_si, second_si = pin(first.group(3), "SI"), pin(second.group(3), "SI")
        edits = [
            (first, re.sub(PIN.format(pin="SI"), lambda _: f".SI({second_si})", first.group(3))),
            (second, re.sub(PIN.format(pin="SI"), lambda _: f".SI({first_si})", second.group(3))),
        ]
        print(f"mutate: SI of {first.group(2).strip()} and {second.group(2).strip()} swapped")

    for match, connections in sorted(edits, key=lambda edit: -edit[0].start()):
        text = text[:match.start(3)] + connections + text[match.end(3):]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
