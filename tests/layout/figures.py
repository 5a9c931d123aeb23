#!/usr/bin/env python3
"""Layout figures of a level, run as: openroad -python -exit figures.py {bank,top} [options]"""

import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "lib"))

from flow_db import Unusable, load, rect, relative  # noqa: E402

BANK_RESULTS = ROOT / "build/bankflow/results/asap7/gsu_bank/entries4096"
TOP_RESULTS = ROOT / "build/topflow/results/asap7/gsu_top/entries4096"
TOP_PLAN = ROOT / "build/topflow/plan/entries4096/plan.json"

SOUTH_ARM = ["u_bank_h0", "u_bank_h1", "u_bank_h2", "u_bank_h3"]
WEST_ARM = ["u_bank_v0", "u_bank_v1", "u_bank_v2", "u_bank_v3"]

# Taps, end caps, fill and decap cells carry no logic and are left out of
# every count and area. Tie cells are counted.
LEFT_OUT = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
            "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
SLVT_SUFFIX = "_ASAP7_75t_SL"


def area(master):
    return float(master.getWidth()) * master.getHeight()


def cell_census(block):
    """Counts and areas in um2 of standard cells and macros."""
    dbu = block.getDbUnitsPerMicron()
    cells = 0
    slvt = 0
    cell_area = 0.0
    slvt_area = 0.0
    macros = 0
    macro_area = 0.0
    left_out = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += 1
            macro_area += area(master)
            continue
        if master.getType() in LEFT_OUT:
            left_out += 1
            continue
        cells += 1
        cell_area += area(master)
        if master.getName().endswith(SLVT_SUFFIX):
            slvt += 1
            slvt_area += area(master)
    if cells == 0:
        raise Unusable(f"{block.getName()} has no standard cells")
    scale = dbu * dbu
    return {"cells": cells, "slvt_cells": slvt, "cell_area_um2": cell_area / scale,
            "slvt_area_um2": slvt_area / scale, "macros": macros, "macro_area_um2": macro_area / scale,
            "left_out": left_out}


def find_notch(block, plan_path):
    """The notch from the blockages and obstructions that reach the die's upper right corner."""
    die = rect(block.getDieArea())
    boxes = [rect(blockage.getBBox()) for blockage in block.getBlockages()]
    boxes += [rect(obstruction.getBBox()) for obstruction in block.getObstructions()]
    corner = [box for box in boxes if box[2] >= die[2] and box[3] >= die[3] and box[0] > die[0] and box[1] > die[1]]
    if corner:
        notch = (min(box[0] for box in corner), min(box[1] for box in corner), die[2], die[3])
        return notch, "blockages in the database"
    if plan_path and Path(plan_path).is_file():
        plan = json.loads(Path(plan_path).read_text())
        if plan.get("dbu") != block.getDbUnitsPerMicron():
            raise Unusable(f"{plan_path}: database units {plan.get('dbu')}")
        return tuple(plan["notch"]), relative(plan_path)
    raise Unusable("no blockage at the upper right corner of the die and no plan.json")


def channels(block, notch):
    """Gaps in database units between neighbouring banks, the first bank of each arm and the elbow,
    and each arm's banks and the notch."""
    banks = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            banks[inst.getName()] = rect(inst.getBBox())
    missing = [name for name in SOUTH_ARM + WEST_ARM if name not in banks]
    if missing:
        raise Unusable(f"no bank instances {' '.join(missing)}")
    gaps = {}
    for near, far in zip(SOUTH_ARM, SOUTH_ARM[1:]):
        gaps[f"{near}_{far}"] = banks[far][0] - banks[near][2]
    for near, far in zip(WEST_ARM, WEST_ARM[1:]):
        gaps[f"{near}_{far}"] = banks[far][1] - banks[near][3]

    # The elbow is the lower left corner below and left of the notch.
    gaps["elbow_u_bank_h0"] = banks[SOUTH_ARM[0]][0] - notch[0]
    gaps["elbow_u_bank_v0"] = banks[WEST_ARM[0]][1] - notch[1]
    gaps["south_spine"] = notch[1] - max(banks[name][3] for name in SOUTH_ARM)
    gaps["west_spine"] = notch[0] - max(banks[name][2] for name in WEST_ARM)
    return gaps


def bank_figures(args):
    _, start = load(args.floorplan, "gsu_bank")
    _, final = load(args.db, "gsu_bank")
    figures = {}
    misses = []
    details = {}
    for stage, block in (("floorplan", start), ("final", final)):
        census = cell_census(block)
        core = block.getCoreArea()
        core_area = float(core.dx()) * core.dy() / block.getDbUnitsPerMicron() ** 2
        if core_area <= 0:
            raise Unusable(f"{stage} database has no core area")
        used = census["cell_area_um2"] + census["macro_area_um2"]
        figures[f"bank_utilization_{stage}_pct"] = 100.0 * used / core_area
        details[stage] = dict(census, core_area_um2=core_area)
    census = details["final"]
    figures["slvt_share_pct"] = 100.0 * census["slvt_cells"] / census["cells"]

    start_utilization = figures["bank_utilization_floorplan_pct"]
    if abs(start_utilization - args.utilization) > args.utilization_tolerance:
        points = "point" if args.utilization_tolerance == 1 else "points"
        misses.append(f"starting utilization {start_utilization:.2f}% is more than "
                      f"{args.utilization_tolerance:g} {points} from {args.utilization:g}%")
    if figures["slvt_share_pct"] > args.slvt_max:
        misses.append(f"SLVT share {figures['slvt_share_pct']:.2f}% is over {args.slvt_max:g}%")
    return figures, misses, details


def top_figures(args):
    _, block = load(args.db, "gsu_top")
    dbu = block.getDbUnitsPerMicron()
    census = cell_census(block)
    notch, notch_source = find_notch(block, args.plan)
    die = rect(block.getDieArea())
    box = float(die[2] - die[0]) * (die[3] - die[1])
    cut = float(notch[2] - notch[0]) * (notch[3] - notch[1])
    l_area = (box - cut) / dbu / dbu

    figures = {
        "slvt_share_pct": 100.0 * census["slvt_cells"] / census["cells"],
        "l_utilization_pct": 100.0 * (census["cell_area_um2"] + census["macro_area_um2"]) / l_area,
    }
    gaps = channels(block, notch)
    for name, gap in gaps.items():
        figures[f"channel_{name}_um"] = gap / dbu
    figures["channel_max_um"] = max(gaps.values()) / dbu

    misses = []
    if figures["slvt_share_pct"] > args.slvt_max:
        misses.append(f"SLVT share {figures['slvt_share_pct']:.2f}% is over {args.slvt_max:g}%")
    for name, gap in gaps.items():
        if gap / dbu > args.channel_max:
            misses.append(f"channel {name} is {gap / dbu:.3f} um, over {args.channel_max:g} um")
        if gap < 0:
            misses.append(f"channel {name} is {gap / dbu:.3f} um, the neighbours overlap")
    details = dict(census, l_area_um2=l_area, notch_um=[value / dbu for value in notch],
                   notch_from=notch_source, die_um=[value / dbu for value in die])
    return figures, misses, details


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=["bank", "top"])
    parser.add_argument("--db", help="final database (6_final.odb of the level by default)")
    parser.add_argument("--floorplan", default=str(BANK_RESULTS / "2_floorplan.odb"),
                        help="bank database at the floorplan, for the starting utilization")
    parser.add_argument("--plan", default=str(TOP_PLAN),
                        help="plan.json of the top, used for the notch when the database has no blockage")
    parser.add_argument("--slvt-max", type=float, default=28.0, help="SLVT share limit in percent of cells")
    parser.add_argument("--utilization", type=float, default=53.0, help="bank starting utilization in percent")
    parser.add_argument("--utilization-tolerance", type=float, default=1.0, help="points either side")
    parser.add_argument("--channel-max", type=float, default=12.0, help="widest channel in um")
    parser.add_argument("--out", help="JSON file (build/layout/LEVEL.json by default)")
    args = parser.parse_args()
    if args.db is None:
        args.db = str((BANK_RESULTS if args.level == "bank" else TOP_RESULTS) / "6_final.odb")
    if args.out is None:
        args.out = str(ROOT / "build/layout" / f"{args.level}.json")
    return args


def main():
    args = parse_args()
    try:
        if args.level == "bank":
            figures, misses, details = bank_figures(args)
        else:
            figures, misses, details = top_figures(args)
    except (Unusable, OSError, KeyError, ValueError) as error:
        print(f"figures: cannot run: {error}")
        return 2

    counted = (f"{details.get('cells', details.get('final', {}).get('cells'))} standard cells counted "
               "(taps, end caps, fill and decap cells left out, tie cells in)")
    print(f"figures: {args.level} from {relative(args.db)}, {counted}")
    for name, value in figures.items():
        print(f"FIGURE {name} {value:.2f}")
    for text in misses:
        print(f"MISS {text}")

    record = {
        "level": args.level,
        "database": relative(args.db),
        "floorplan_database": relative(args.floorplan) if args.level == "bank" else None,
        "counted": "standard cells without taps, end caps, fill and decap cells; tie cells counted",
        "limits": {"slvt_max_pct": args.slvt_max, "utilization_pct": args.utilization,
                   "utilization_tolerance_points": args.utilization_tolerance, "channel_max_um": args.channel_max},
        "figures": figures,
        "details": details,
        "misses": misses,
    }
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(record, indent=1) + "\n")
    print(f"figures: {'FAIL' if misses else 'PASS'}, wrote {relative(args.out)}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
