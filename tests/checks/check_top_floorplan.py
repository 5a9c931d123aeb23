#!/usr/bin/env python3
"""Floorplan check of gsu_top, run as: openroad -python -exit check_top_floorplan.py DB VARS_TCL"""

import fnmatch
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow" / "top"))
sys.path.insert(0, str(ROOT / "tests" / "lib"))

import odb  # noqa: E402  (run under openroad -python)
import plan as top_plan  # noqa: E402
from flow_db import Unusable, load, read_vars, rect  # noqa: E402

CHANNEL_MAX_UM = 12.0
NOTCH_LAYERS = [f"M{n}" for n in range(1, 10)]
NEEDED_VARS = ["MAX_ROUTING_LAYER", "TECH_LEF", "SC_LEF", "MAKE_TRACKS", "ADDITIONAL_LEFS", "PLACE_SITE"]


def bank_lef(lefs):
    for lef in lefs.split():
        if re.search(r"^\s*MACRO\s+gsu_bank\b", Path(lef).read_text(), re.M):
            return lef
    raise Unusable("no LEF among ADDITIONAL_LEFS defines gsu_bank")


def inside_notch(box, notch):
    """True when the rectangle overlaps the notch with a positive area."""
    x1, y1, x2, y2 = box
    return x2 > notch[0] and y2 > notch[1] and x1 < notch[2] and y1 < notch[3]


def um(value, dbu):
    return f"{value / dbu:.3f}"


def wire_boxes(wire):
    shapes = []
    iterator = odb.dbWireShapeItr()
    iterator.begin(wire)
    shape = odb.dbShape()
    while iterator.next(shape):
        shapes.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


def check(db_path, vars_path):
    failures = []
    settings = read_vars(vars_path, NEEDED_VARS)

    # routing layer
    if settings["MAX_ROUTING_LAYER"] != "M7":
        failures.append(f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, not M7")

    plan = top_plan.make_plan(bank_lef(settings["ADDITIONAL_LEFS"]), settings["TECH_LEF"],
                              settings["SC_LEF"], settings["MAKE_TRACKS"], settings["PLACE_SITE"])

    _, block = load(db_path)
    dbu = block.getDbUnitsPerMicron()
    if dbu != plan["dbu"]:
        raise Unusable(f"database units {dbu}, the plan has {plan['dbu']}")

    die = rect(block.getDieArea())
    if list(die) != plan["die"]:
        failures.append(f"die {[um(v, dbu) for v in die]}, planned {[um(v, dbu) for v in plan['die']]}")
    notch = plan["notch"]

    # banks
    banks = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "gsu_bank":
            banks[inst.getName()] = inst
    for name in sorted(set(banks) - set(plan["banks"])):
        failures.append(f"{name} is a bank that the plan does not place")
    width, height = plan["bank"]
    boxes = {}
    for name, planned in plan["banks"].items():
        inst = banks.get(name)
        if inst is None:
            failures.append(f"{name} is missing")
            continue
        x, y = inst.getLocation()
        orient = inst.getOrient()
        if (x, y) != (planned["x"], planned["y"]) or orient != planned["orient"]:
            failures.append(f"{name} at ({um(x, dbu)}, {um(y, dbu)}) {orient}, planned "
                            f"({um(planned['x'], dbu)}, {um(planned['y'], dbu)}) {planned['orient']}")
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            failures.append(f"{name} is {inst.getPlacementStatus()}, not fixed")
        box = rect(inst.getBBox())
        if (box[2] - box[0], box[3] - box[1]) != (width, height):
            failures.append(f"{name} is {um(box[2] - box[0], dbu)} x {um(box[3] - box[1], dbu)}, "
                            f"the bank LEF {um(width, dbu)} x {um(height, dbu)}")
        boxes[name] = box

    # channels, measured on the placed banks
    limit = round(CHANNEL_MAX_UM * dbu)
    channels = []
    for arm, axis in ((top_plan.SOUTH_ARM, 0), (top_plan.WEST_ARM, 1)):
        for near, far in zip(arm, arm[1:]):
            if near in boxes and far in boxes:
                channels.append((f"{near} to {far}", boxes[far][axis] - boxes[near][axis + 2]))
    if "u_bank_h0" in boxes:
        channels.append(("south spine", notch[1] - max(boxes[n][3] for n in top_plan.SOUTH_ARM if n in boxes)))
    if "u_bank_v0" in boxes:
        channels.append(("west spine", notch[0] - max(boxes[n][2] for n in top_plan.WEST_ARM if n in boxes)))
    for name, gap in channels:
        if gap <= 0 or gap > limit:
            failures.append(f"channel {name} is {um(gap, dbu)} um")

    # notch: rows, cells, pins, wires, power
    for row in block.getRows():
        if inside_notch(rect(row.getBBox()), notch):
            failures.append(f"row {row.getName()} reaches into the notch")
    unplaced = 0
    for inst in block.getInsts():
        if not inst.isPlaced():
            unplaced += 1
            continue
        if inside_notch(rect(inst.getBBox()), notch):
            failures.append(f"cell {inst.getName()} lies in the notch")
    if unplaced:
        failures.append(f"{unplaced} instances are not placed")
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            for box in wire_boxes(wire):
                if inside_notch(box, notch):
                    failures.append(f"net {net.getName()} has wire in the notch")
                    break
        for swire in net.getSWires():
            for box in swire.getWires():
                if inside_notch(rect(box), notch):
                    layer = "via" if box.isVia() else box.getTechLayer().getName()
                    failures.append(f"supply {net.getName()} has a {layer} shape in the notch")
                    break
    covered = set()
    for obstruction in block.getObstructions():
        box = rect(obstruction.getBBox())
        if box[0] <= notch[0] and box[1] <= notch[1] and box[2] >= notch[2] and box[3] >= notch[3]:
            covered.add(obstruction.getBBox().getTechLayer().getName())
    for layer in NOTCH_LAYERS:
        if layer not in covered:
            failures.append(f"no routing obstruction over the notch on {layer}")

    # pins on their edges
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if inside_notch(rect(box), notch):
                        failures.append(f"supply pin {name} lies in the notch")
            continue
        groups = [group for group, edge in plan["edges"].items()
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in edge["patterns"])]
        if len(groups) != 1:
            failures.append(f"pin {name} is in {len(groups)} pin groups")
            continue
        segments = plan["edges"][groups[0]]["segments"]
        placed = False
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                placed = True
                shape = rect(box)
                if inside_notch(shape, notch):
                    failures.append(f"pin {name} lies in the notch")
                if not any(on_segment(shape, segment) for segment in segments):
                    failures.append(f"pin {name} at ({um(shape[0], dbu)}, {um(shape[1], dbu)}) "
                                    f"is off the {groups[0]} edge")
        if not placed:
            failures.append(f"pin {name} is not placed")

    return failures, channels, dbu


def on_segment(box, segment):
    """The pin touches the segment's line and lies along its length."""
    x1, y1, x2, y2 = segment
    if x1 == x2:
        return box[0] <= x1 <= box[2] and box[1] >= y1 and box[3] <= y2
    return box[1] <= y1 <= box[3] and box[0] >= x1 and box[2] <= x2


def main():
    if len(sys.argv) != 3:
        print("usage: openroad -python -exit check_top_floorplan.py DB VARS_TCL", file=sys.stderr)
        return 2
    try:
        failures, channels, dbu = check(sys.argv[1], sys.argv[2])
    except (Unusable, top_plan.PlanError, OSError) as error:
        print(f"check_top_floorplan: cannot check: {error}")
        return 2

    for name, gap in channels:
        print(f"channel {name:24s} {um(gap, dbu)} um")
    for failure in failures[:200]:
        print(f"FAIL {failure}")
    if len(failures) > 200:
        print(f"FAIL ... and {len(failures) - 200} more")
    print(f"check_top_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
