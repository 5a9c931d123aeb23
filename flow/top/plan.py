#!/usr/bin/env python3
"""L floorplan of gsu_top from the bank's abstract, in database units."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

CHANNEL_MAX_UM = 12.0
CHANNEL_MIN_UM = 6.0
EDGE_STRIP_UM = 2.0
GRADIENT_SPAN_UM = 30.0

SOUTH_ARM = ["u_bank_h0", "u_bank_h1", "u_bank_h2", "u_bank_h3"]
WEST_ARM = ["u_bank_v0", "u_bank_v1", "u_bank_v2", "u_bank_v3"]

DRAIN_PINS = ["m_axis_*"]
APB_PINS = ["pclk", "presetn", "psel", "penable", "pwrite", "paddr*", "pwdata*",
            "prdata*", "pready", "pslverr"]
GRADIENT_PINS = ["s_axis_*"]
LEFT_PINS = ["clk", "rst_n", "scan_en", "scan_in*", "scan_out*"]


class PlanError(Exception):
    pass


def lef_blocks(text, keyword):
    """Yield (name, body) for every 'KEYWORD name ... END name' block."""
    pattern = re.compile(r"^\s*%s\s+(\S+)(.*?)^\s*END\s+\1\b" % keyword, re.M | re.S)
    for match in pattern.finditer(text):
        yield match.group(1), match.group(2)


def read_tech(tech_lef):
    text = Path(tech_lef).read_text()
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise PlanError(f"{tech_lef}: no DATABASE MICRONS")
    directions = {}
    for name, body in lef_blocks(text, "LAYER"):
        found = re.search(r"DIRECTION\s+(HORIZONTAL|VERTICAL)", body)
        if found:
            directions[name] = found.group(1)
    return int(units.group(1)), directions


def read_site(cell_lef, site_name):
    text = Path(cell_lef).read_text()
    for name, body in lef_blocks(text, "SITE"):
        if name == site_name:
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                return float(size.group(1)), float(size.group(2))
    raise PlanError(f"{cell_lef}: no site {site_name}")


def read_tracks(tracks_tcl):
    """First pattern of each layer from the platform's make_tracks script."""
    tracks = {}
    for line in Path(tracks_tcl).read_text().splitlines():
        words = line.split()
        if len(words) < 2 or words[0] != "make_tracks":
            continue
        options = dict(zip(words[2::2], words[3::2]))
        try:
            pattern = {key: float(options[f"-{key}"])
                       for key in ("x_offset", "x_pitch", "y_offset", "y_pitch")}
        except KeyError as missing:
            raise PlanError(f"{tracks_tcl}: cannot read '{line.strip()}'") from missing
        tracks.setdefault(words[1], pattern)
    if not tracks:
        raise PlanError(f"{tracks_tcl}: no make_tracks lines")
    return tracks


def read_bank(bank_lef, macro_name):
    text = Path(bank_lef).read_text()
    for name, body in lef_blocks(text, "MACRO"):
        if name != macro_name:
            continue
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if not size:
            raise PlanError(f"{bank_lef}: {macro_name} has no SIZE")
        origin = re.search(r"ORIGIN\s+([-\d.]+)\s+([-\d.]+)", body)
        if origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
            raise PlanError(f"{bank_lef}: {macro_name} has ORIGIN {origin.group(1)} {origin.group(2)}")
        signal_layers = set()
        supply_layers = set()
        for _, pin in lef_blocks(body, "PIN"):
            layers = set(re.findall(r"LAYER\s+(\S+)\s*;", pin))
            use = re.search(r"USE\s+(\S+)\s*;", pin)
            if use and use.group(1) in ("POWER", "GROUND"):
                supply_layers |= layers
            else:
                signal_layers |= layers
        if not signal_layers:
            raise PlanError(f"{bank_lef}: {macro_name} has no signal pins")
        return float(size.group(1)), float(size.group(2)), signal_layers, supply_layers
    raise PlanError(f"{bank_lef}: no MACRO {macro_name}")


def to_dbu(value, dbu):
    return int(round(value * dbu))


def largest_channel(extent, grid, limit):
    """Largest c <= limit with extent + c on the grid, all in database units."""
    channel = (extent + limit) // grid * grid - extent
    if channel <= 0:
        raise PlanError(f"no channel up to {limit} on a grid of {grid}")
    return channel


def make_plan(bank_lef, tech_lef, cell_lef, tracks_tcl, site_name="asap7sc7p5t",
              macro_name="gsu_bank"):
    dbu, directions = read_tech(tech_lef)
    site_width, row_height = read_site(cell_lef, site_name)
    tracks = read_tracks(tracks_tcl)
    width_um, height_um, signal_layers, supply_layers = read_bank(bank_lef, macro_name)
    width = to_dbu(width_um, dbu)
    height = to_dbu(height_um, dbu)

    # Grids. A bank sits on the site grid, and its pins on the top's
    # tracks, which repeat every pitch across the bank's own origin.
    grid_x = to_dbu(site_width, dbu)
    grid_y = to_dbu(row_height, dbu)
    vertical_pins = []
    for layer in sorted(signal_layers):
        if layer not in tracks or layer not in directions:
            raise PlanError(f"bank pin layer {layer} has no tracks or direction")
        if directions[layer] == "HORIZONTAL":
            grid_y = math.lcm(grid_y, to_dbu(tracks[layer]["y_pitch"], dbu))
        else:
            grid_x = math.lcm(grid_x, to_dbu(tracks[layer]["x_pitch"], dbu))
            vertical_pins.append(layer)

    limit = to_dbu(CHANNEL_MAX_UM, dbu)
    channel_x = largest_channel(width, grid_x, limit)
    channel_y = largest_channel(height, grid_y, limit)

    # One channel for both arms where the grids allow it
    candidate = channel_y
    while candidate >= to_dbu(CHANNEL_MIN_UM, dbu):
        if (width + candidate) % grid_x == 0:
            channel_x = channel_y = candidate
            break
        candidate -= grid_y

    pitch_x = width + channel_x
    pitch_y = height + channel_y

    # The west spine carries all four buses of the west arm down to the
    # elbow, and at 8.64 um its foot was one track short in every gcell
    # after global routing. It takes the widest channel the grid allows.
    spine_x = largest_channel(width, grid_x, limit)

    # The west arm's MY banks and the last bank of the south arm turn their
    # east-edge pins to the die's outer edges. A strip of rows on both sides
    # keeps those pins in reach of the cells that tie the unused ones.
    strip = math.ceil(to_dbu(EDGE_STRIP_UM, dbu) / grid_x) * grid_x
    die = [0, 0, 2 * strip + 5 * width + 3 * channel_x + spine_x, 5 * height + 4 * channel_y]
    corner = [strip + width + spine_x, pitch_y]

    banks = {}
    for index, name in enumerate(SOUTH_ARM):
        banks[name] = {"x": corner[0] + index * pitch_x, "y": 0, "orient": "R0"}
    for index, name in enumerate(WEST_ARM):
        banks[name] = {"x": strip, "y": (index + 1) * pitch_y, "orient": "MY"}

    # Channels between banks and the spines along the arms' inner edges
    channels = {}
    for index in range(3):
        left = SOUTH_ARM[index]
        channels[f"{left}_east"] = [banks[left]["x"] + width, 0,
                                    banks[SOUTH_ARM[index + 1]]["x"], height]
        lower = WEST_ARM[index]
        channels[f"{lower}_north"] = [strip, banks[lower]["y"] + height,
                                      strip + width, banks[WEST_ARM[index + 1]]["y"]]
    channels["south_spine"] = [corner[0], height, die[2] - strip, pitch_y]
    channels["west_spine"] = [strip + width, pitch_y, corner[0], die[3]]

    span = to_dbu(GRADIENT_SPAN_UM, dbu)
    edges = {
        "gradient": {
            "patterns": GRADIENT_PINS,
            "segments": [[corner[0], corner[1], corner[0], corner[1] + span],
                         [corner[0], corner[1], corner[0] + span, corner[1]]],
        },
        "bottom": {
            "patterns": DRAIN_PINS + APB_PINS,
            "segments": [[0, 0, corner[0], 0]],
        },
        "left": {
            "patterns": LEFT_PINS,
            "segments": [[0, 0, 0, pitch_y]],
        },
    }

    return {
        "dbu": dbu,
        "bank_lef": str(bank_lef),
        "bank": [width, height],
        "bank_signal_layers": sorted(signal_layers),
        "bank_supply_layers": sorted(supply_layers),
        "vertical_pin_layers": vertical_pins,
        "grid": [grid_x, grid_y],
        "channel": [channel_x, channel_y],
        "spine": [spine_x, channel_y],
        "die": die,
        "strip": strip,
        "elbow": [0, 0, corner[0], pitch_y],
        "notch": [corner[0], pitch_y, die[2], die[3]],
        "banks": banks,
        "channels": channels,
        "edges": edges,
        "l_area": die[2] * die[3] - (die[2] - corner[0]) * (die[3] - pitch_y),
    }


def um(value, dbu):
    return f"{value / dbu:.3f}"


def tcl_list(values, dbu):
    return "{" + " ".join(um(value, dbu) for value in values) + "}"


def write_tcl(plan, path):
    dbu = plan["dbu"]
    lines = ["# generated by flow/top/plan.py", "set top_plan [dict create]"]

    def put(key, value):
        lines.append(f"dict set top_plan {key} {value}")

    put("dbu", dbu)
    put("bank", tcl_list(plan["bank"], dbu))
    put("channel", tcl_list(plan["channel"], dbu))
    put("spine", tcl_list(plan["spine"], dbu))
    put("strip", um(plan["strip"], dbu))
    for key in ("die", "elbow", "notch"):
        put(key, tcl_list(plan[key], dbu))
    for name, bank in plan["banks"].items():
        put(f"banks {name}", "{" + f"{um(bank['x'], dbu)} {um(bank['y'], dbu)} {bank['orient']}" + "}")
    for name, rect in plan["channels"].items():
        put(f"channels {name}", tcl_list(rect, dbu))
    for name, edge in plan["edges"].items():
        put(f"edges {name} patterns", "{" + " ".join(edge["patterns"]) + "}")
        put(f"edges {name} segments",
            "{" + " ".join(tcl_list(segment, dbu) for segment in edge["segments"]) + "}")
    Path(path).write_text("\n".join(lines) + "\n")


def write_make(plan, path):
    dbu = plan["dbu"]
    area = " ".join(um(value, dbu) for value in plan["die"])
    Path(path).write_text(
        "# generated by flow/top/plan.py\n"
        f"export DIE_AREA = {area}\n"
        f"export CORE_AREA = {area}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bank-lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--site", default="asap7sc7p5t")
    parser.add_argument("--out", required=True, help="folder for plan.json, plan.tcl and plan.mk")
    args = parser.parse_args()

    try:
        plan = make_plan(args.bank_lef, args.tech_lef, args.cell_lef, args.tracks, args.site)
    except (PlanError, OSError) as error:
        print(f"plan.py: {error}", file=sys.stderr)
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "plan.json").write_text(json.dumps(plan, indent=1) + "\n")
    write_tcl(plan, out / "plan.tcl")
    write_make(plan, out / "plan.mk")

    dbu = plan["dbu"]
    print(f"bank {um(plan['bank'][0], dbu)} x {um(plan['bank'][1], dbu)} um, "
          f"channel {um(plan['channel'][0], dbu)} / {um(plan['channel'][1], dbu)} um, "
          f"west spine {um(plan['spine'][0], dbu)} um, "
          f"box {um(plan['die'][2], dbu)} x {um(plan['die'][3], dbu)} um")
    if plan["vertical_pin_layers"]:
        print("plan.py: the bank has pins on vertical layers "
              f"{' '.join(plan['vertical_pin_layers'])}; the mirrored copies may leave the plan",
              file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
