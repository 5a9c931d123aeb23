#!/usr/bin/env python3
"""Gather the flat timing sessions into result.json and the FIGURE lines."""

import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--modes", required=True)
    args = parser.parse_args()
    out = Path(args.out)

    result = {"scenarios": {}, "errors": []}
    misses = 0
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
            if figures["spef_warnings"]:
                print(f"flat: {name} read its SPEF files with {figures['spef_warnings']} warnings (see {name}.log)")
            if figures.get("parasitics") != "spef":
                print(f"flat: {name} was timed without parasitics")

    result["misses"] = misses
    status = 2 if result["errors"] else 1 if misses else 0
    result["status"] = status
    (out / "result.json").write_text(json.dumps(result, indent=2) + "\n")
    for error in result["errors"]:
        print(f"flat: {error}", file=sys.stderr)
    print(f"flat: {'cannot run' if status == 2 else 'slack missed' if status == 1 else 'met'}"
          f" ({misses} negative slacks, {len(result['errors'])} failed sessions)")
    return status


if __name__ == "__main__":
    sys.exit(main())
