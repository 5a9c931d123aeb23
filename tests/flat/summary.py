#!/usr/bin/env python3
"""Gather the flat timing sessions into result.json and the FIGURE lines."""

import argparse
import json
import re
import sys
import traceback
from pathlib import Path

MODES = ("func", "shift")
UNCONSTRAINED = re.compile(r"Warning: There (?:is|are) (\d+) unconstrained endpoints?\.")
UNCLOCKED = re.compile(r"Warning: register clock pins without a clock on their active edge: (\d+)")
KINDS = {"unconstrained_endpoints": "unconstrained endpoints",
         "unclocked_registers": "register clock pins without a clock on their active edge"}


class Unreadable(Exception):
    pass


def read_exceptions(path):
    """Lines of PATTERN MODES REASON. In PATTERN, * and ? are wildcards and brackets are plain."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    entries = []
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        modes = fields[1].split(",") if len(fields) > 1 else []
        if (len(fields) < 3 or not modes or len(set(modes)) < len(modes)
                or any(mode not in MODES for mode in modes) or not re.search(r"[A-Za-z]{3}", fields[2])):
            raise Unreadable(f"{path}:{number}: unparsed line: {line}")
        wildcards = {"*": ".*", "?": "."}
        regex = re.compile("".join(wildcards.get(char, re.escape(char)) for char in fields[0]))
        entries.append({"pattern": fields[0], "regex": regex, "modes": modes, "reason": fields[2].strip(),
                        "line": number, "used": set()})
    return entries


def untimed_pins(path, figures):
    """The unconstrained endpoints and unclocked register pins listed in MODE_CORNER.check_setup.txt."""
    found = {"unconstrained_endpoints": [], "unclocked_registers": []}
    section = None
    for line in path.read_text().splitlines():
        if line.startswith("  "):
            if section is None:
                raise Unreadable(f"{path}: object outside a check: {line}")
            if section in found:
                found[section].append(line.strip())
        elif UNCONSTRAINED.fullmatch(line):
            section = "unconstrained_endpoints"
        elif UNCLOCKED.fullmatch(line):
            section = "unclocked_registers"
        elif line.startswith("Warning: "):
            section = "other"
        else:
            raise Unreadable(f"{path}: unparsed line: {line}")
    for kind, pins in found.items():
        if len(pins) != figures.get(kind):
            raise Unreadable(f"{path}: {len(pins)} {kind.replace('_', ' ')} listed, {figures.get(kind)} counted")
    return found


def groups(pins, shown=3):
    """The largest groups of pins by name with the indices taken out, such as 3333 u_fifo/row[*].row_data[*]/SI."""
    counts = {}
    for pin in pins:
        group = re.sub(r"\[\d+\]", "[*]", pin)
        counts[group] = counts.get(group, 0) + 1
    ranked = sorted(counts.items(), key=lambda item: (-item[1], item[0]))
    text = ", ".join(f"{count} {group}" for group, count in ranked[:shown])
    return text + (f" and {len(ranked) - shown} more groups" if len(ranked) > shown else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out")
    parser.add_argument("--corners")
    parser.add_argument("--modes")
    parser.add_argument("--unconstrained", required=True, help="endpoints allowed to stay untimed")
    parser.add_argument("--list-only", action="store_true", help="only read the list of endpoints")
    args = parser.parse_args()

    try:
        exceptions = read_exceptions(args.unconstrained)
    except Unreadable as error:
        print(f"flat: {error}", file=sys.stderr)
        return 2
    if args.list_only:
        return 0
    if not (args.out and args.corners and args.modes):
        parser.error("--out, --corners and --modes are needed")
    out = Path(args.out)

    result = {"scenarios": {}, "errors": [], "unlisted": {}}
    misses = 0
    unlisted_total = 0
    for corner in args.corners.split():
        for mode in args.modes.split():
            name = f"{mode}_{corner}"
            status_file = out / f"{name}.status"
            status = status_file.read_text().strip() if status_file.exists() else "missing"
            figures_file = out / f"{name}.json"
            if status != "0" or not figures_file.exists():
                reason = "time-out" if status == "124" else f"exit status {status}"
                log = out / f"{name}.log"
                lines = [line for line in log.read_text(errors="replace").splitlines()
                         if line.startswith("FLAT-ERROR")] if log.exists() else []
                result["errors"].append(f"{name}: {reason} {' '.join(lines)}".strip())
                continue
            figures = json.loads(figures_file.read_text())
            log = (out / f"{name}.log").read_text(errors="replace")
            figures["spef_warnings"] = len(re.findall(r"^Warning \d+: .*\.spef line", log, re.M))
            result["scenarios"][name] = figures
            for kind in ("setup", "hold"):
                slack = figures[f"{kind}_slack_ps"]
                print(f"FIGURE flat_{kind}_slack_{mode}_{corner}_ns {slack / 1000:.4f}")
                if slack < 0:
                    misses += 1
            print(f"FIGURE flat_setup_violations_{mode}_{corner} {figures['setup_violating_endpoints']}")
            print(f"FIGURE flat_hold_violations_{mode}_{corner} {figures['hold_violating_endpoints']}")
            print(f"FIGURE flat_unconstrained_{mode}_{corner} {figures['unconstrained_endpoints']}")
            print(f"FIGURE flat_unclocked_{mode}_{corner} {figures['unclocked_registers']}")

            # untimed pins must be listed for this mode
            try:
                found = untimed_pins(out / f"{name}.check_setup.txt", figures)
            except (Unreadable, OSError) as error:
                result["errors"].append(f"{name}: {error}")
                continue
            result["unlisted"][name] = {}
            for kind, pins in found.items():
                unlisted = []
                for pin in pins:
                    entry = next((entry for entry in exceptions
                                  if mode in entry["modes"] and entry["regex"].fullmatch(pin)), None)
                    if entry:
                        entry["used"].add(mode)
                    else:
                        unlisted.append(pin)
                result["unlisted"][name][kind] = len(unlisted)
                if unlisted:
                    unlisted_total += len(unlisted)
                    print(f"flat: {name} has {len(unlisted)} {KINDS[kind]} not listed in {args.unconstrained}:"
                          f" {groups(unlisted)} (see {name}.check_setup.txt)")
            if figures["spef_warnings"]:
                print(f"flat: {name} read its SPEF files with {figures['spef_warnings']} warnings (see {name}.log)")
            if figures.get("parasitics") != "spef":
                print(f"flat: {name} was timed without parasitics")

    # An entry must still match in every mode it names, once all that mode's sessions ran.
    stale = 0
    for entry in exceptions:
        for mode in entry["modes"]:
            names = [f"{mode}_{corner}" for corner in args.corners.split()]
            ran = mode in args.modes.split() and all(name in result["unlisted"] for name in names)
            if ran and mode not in entry["used"]:
                stale += 1
                print(f"flat: {args.unconstrained}:{entry['line']} matches nothing in {mode}: {entry['pattern']}")

    result["misses"] = misses
    failed = misses or unlisted_total or stale
    status = 2 if result["errors"] else 1 if failed else 0
    result["status"] = status
    (out / "result.json").write_text(json.dumps(result, indent=2) + "\n")
    for error in result["errors"]:
        print(f"flat: {error}", file=sys.stderr)
    verdict = "cannot run" if status == 2 else "failed" if status == 1 else "met"
    print(f"flat: {verdict} ({misses} negative slacks, {unlisted_total} unlisted untimed pins,"
          f" {stale} stale list entries, {len(result['errors'])} failed sessions)")
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        # a crash here is no verdict
        traceback.print_exc()
        sys.exit(2)
