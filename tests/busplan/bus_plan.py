#!/usr/bin/env python3
"""Bus plan of gsu_top from its database, run as: openroad -python -exit bus_plan.py [options]"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "lib"))

import odb  # noqa: E402  (run under openroad -python)
from flow_db import Unusable, load, read_vars, relative  # noqa: E402
from openroad import Design, Tech  # noqa: E402

TOP_RESULTS = ROOT / "build/topflow/results/asap7/gsu_top/entries4096"
TOP_VIEWS = ROOT / "build/topflow/bank/entries4096"
TOP_VARS = ROOT / "build/topflow/objects/asap7/gsu_top/entries4096/vars.tcl"
BANK_RESULTS = ROOT / "build/bankflow/results/asap7/gsu_bank/entries4096"
BANK_STAGES = ["6_final", "5_route", "4_cts", "3_place", "3_5_place_dp", "3_4_place_resized",
               "3_3_place_gp", "2_floorplan"]

ROUTING_LAYERS = [f"M{n}" for n in range(2, 8)]
THREADS = 4
BANKS = ["h0", "h1", "h2", "h3", "v0", "v1", "v2", "v3"]
DRAIN_DATA = 32
NEEDED_VARS = ["SLOW_LIB_FILES", "SET_RC_TCL", "RCX_RULES"]


# plan

def reg(module):
    return ("reg", module, None)


def bank_hop(kind, bank, slot=None):
    return (kind, f"u_bank_{bank}", slot)


def planned_chain(bus, bank):
    """Registers and feedthroughs of one bus in signal order (Scatter pipeline, Drain and FIFO)."""
    if bus == "scatter":
        chains = {
            "h0": [reg("u_launch_h0"), reg("u_delay_h0")],
            "h1": [reg("u_launch_h1"), reg("u_delay_h1"), bank_hop("pass", "h0", 1)],
            "h2": [reg("u_launch_h2"), bank_hop("station", "h0", 2), bank_hop("pass", "h1", 1)],
            "h3": [reg("u_launch_h3"), bank_hop("pass", "h0", 3), bank_hop("station", "h1", 2),
                   bank_hop("pass", "h2", 1)],
            "v0": [reg("u_launch_v0"), reg("u_delay_v0")],
            "v1": [reg("u_launch_v1"), reg("u_delay_v1")],
            "v2": [reg("u_launch_v2"), reg("u_station_v2")],
            "v3": [reg("u_launch_v3"), reg("u_station_v3")],
        }
        return [reg("u_front")] + chains[bank] + [bank_hop("input", bank)]
    chains = {
        "h0": [reg("u_drain_delay_h0")],
        "h1": [bank_hop("pass", "h0", 1), reg("u_drain_delay_h1")],
        "h2": [bank_hop("pass", "h1", 1), bank_hop("station", "h0", 2)],
        "h3": [bank_hop("pass", "h2", 1), bank_hop("station", "h1", 2), bank_hop("pass", "h0", 3)],
        "v0": [reg("u_drain_delay_v0")],
        "v1": [reg("u_drain_delay_v1")],
        "v2": [reg("u_drain_station_v2")],
        "v3": [reg("u_drain_station_v3")],
    }
    return [bank_hop("output", bank)] + chains[bank] + [reg("u_collect")]


# Scatter registers carry the plan's names. The drain ones have none there,
# so they are named by their role.
ROLES = {"scatter": ["R5", "R6", "R7"], "drain": ["drain output", "return", "collection"]}


def register_role(bus, index, count):
    roles = ROLES[bus]
    return roles[index] if count == len(roles) else f"register {index + 1}"


# Liberty view of the bank

def read_bank_liberty(path):
    """{pin: [(related pin, timing type)]} of the gsu_bank cell."""
    arcs = {}
    pin = None
    related = None
    for line in Path(path).read_text().splitlines():
        found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if found:
            pin = found.group(1)
            arcs.setdefault(pin, [])
            related = None
            continue
        found = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
        if found:
            related = found.group(1)
            continue
        found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if found and pin is not None:
            arcs[pin].append((related, found.group(1)))
    needed = ["clk", "sc_in[0]", "dr_out[0]", "ft_sc_in[0]", "ft_sc_out[0]", "ft_dr_in[0]", "ft_dr_out[0]"]
    missing = [name for name in needed if name not in arcs]
    if missing:
        raise Unusable(f"{path}: no pins {' '.join(missing)}")
    return arcs


def pin_index(name):
    found = re.match(r"^(\w+)\[(\d+)\]$", name)
    if not found:
        return name, None
    return found.group(1), int(found.group(2))


# netlist

def is_register(master):
    return any(mterm.getSigType() == "CLOCK" for mterm in master.getMTerms())


def is_tie(master):
    return master.getType() in ("CORE_TIELOW", "CORE_TIEHIGH")


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getMTerm().getSigType() not in ("CLOCK", "POWER", "GROUND")]


def data_input(inst):
    """D of a flop, which is also the data pin of a scan flop."""
    named = inst.findITerm("D")
    if named is not None:
        return named
    inputs = [iterm for iterm in signal_inputs(inst) if iterm.getNet() is not None]
    if len(inputs) != 1:
        return None
    return inputs[0]


def module_of(name):
    return name.split("/")[0] if "/" in name else re.split(r"\\\[|\$|\[", name)[0]


def back_sources(net, limit=400):
    """Registers, bank outputs, ports and constants behind a net, and the nets and cells on the way."""
    sources = []
    nets = []
    cells = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        nets.append(net)
        if len(seen) > limit:
            raise Unusable(f"cone behind {net.getName()} is too large")
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        ports = [term for term in net.getBTerms() if term.getIoType() in ("INPUT", "INOUT")]
        for port in ports:
            sources.append(("port", port))
        for driver in drivers:
            inst = driver.getInst()
            master = inst.getMaster()
            if master.isBlock():
                sources.append(("bank", driver))
            elif is_tie(master):
                sources.append(("const", inst))
            elif is_register(master):
                sources.append(("reg", inst))
            else:
                cells.append(inst)
                pending.extend(term.getNet() for term in signal_inputs(inst))
    return sources, nets, cells


def forward_registers(net, limit=400):
    """Register input pins in front of a net, through any logic."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        if len(seen) > limit:
            raise Unusable(f"cone in front of {net.getName()} is too large")
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            if is_register(inst.getMaster()):
                data = data_input(inst)
                if data is not None and data.getMTerm().getName() == term.getMTerm().getName():
                    found.append(term)
            elif not inst.getMaster().isBlock():
                pending.extend(out.getNet() for out in inst.getITerms() if out.isOutputSignal())
    return found


def wire_layers(net):
    layers = set()
    wire = net.getWire()
    if wire is None:
        return layers
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    at_point = False
    op = decoder.next()
    while op != odb.dbWireDecoder.END_DECODE:
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                  odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            at_point = False
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if at_point:
                layers.add(layer.getName())
            at_point = True
        elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
        elif op == odb.dbWireDecoder.RECT:
            layers.add(layer.getName())
        op = decoder.next()
    return layers


def center(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def manhattan(points):
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))


# inside a bank

class BankInside:
    """Registers behind the bank's pins, from the bank's own database."""

    def __init__(self, path):
        self.path = path
        self.cache = {}
        self.block = None
        if path is None:
            return
        self.database, self.block = load(path)

    def register(self, pin, towards):
        """(name, x, y) in bank units of the register behind an input pin or in front of an output pin."""
        if self.block is None:
            return None
        key = (pin, towards)
        if key in self.cache:
            return self.cache[key]
        found = None
        bterm = self.block.findBTerm(pin)
        if bterm is not None and bterm.getNet() is not None:
            if towards == "in":
                terms = forward_registers(bterm.getNet())
                insts = {term.getInst().getName(): term.getInst() for term in terms}
            else:
                sources, _, _ = back_sources(bterm.getNet())
                insts = {obj.getName(): obj for kind, obj in sources if kind == "reg"}
            if len(insts) == 1:
                inst = next(iter(insts.values()))
                x, y = center(inst.getBBox())
                found = (module_of(inst.getName()), x, y)
        self.cache[key] = found
        return found


# trace

class Tracer:
    def __init__(self, block, liberty, inside):
        self.block = block
        self.liberty = liberty
        self.inside = inside
        self.banks = {}
        for inst in block.getInsts():
            if inst.getMaster().isBlock() and inst.getMaster().getName() == "gsu_bank":
                self.banks[inst.getName()] = inst
        missing = [f"u_bank_{name}" for name in BANKS if f"u_bank_{name}" not in self.banks]
        if missing:
            raise Unusable(f"no bank instances {' '.join(missing)}")
        widths = Counter()
        for pin in liberty:
            base, index = pin_index(pin)
            if index is not None:
                widths[base] = max(widths[base], index + 1)
        self.word = widths["sc_in"]
        self.scatter_slot = widths["ft_sc_in"] // 3
        self.drain_slot = widths["ft_dr_in"] // 3
        if self.word == 0 or self.scatter_slot != self.word or self.drain_slot != DRAIN_DATA + 1:
            raise Unusable(f"bank view has sc_in of {self.word} bits, slots of {self.scatter_slot} "
                           f"and {self.drain_slot}")

    def slot(self, pin):
        base, index = pin_index(pin)
        width = self.scatter_slot if base.startswith("ft_sc") else self.drain_slot
        return index // width + 1

    def arc_kinds(self, pin):
        return {kind for _, kind in self.liberty.get(pin, [])}

    def trace(self, start_hop, limit=12):
        """Hops from the origin to start_hop, and the top nets and cells between each pair."""
        hops = [start_hop]
        gaps = []
        problems = []
        while len(hops) < limit:
            sink = hops[0]["in"]
            if sink is None:
                break
            sources, nets, cells = back_sources(sink.getNet())
            kept = [(kind, obj) for kind, obj in sources
                    if not (kind == "reg" and obj.getName().startswith("u_reset_sync/")) and kind != "const"]
            if not kept and sources:
                kept = sources
            gaps.insert(0, {"nets": nets, "cells": cells})
            if len(kept) != 1:
                names = ", ".join(describe_source(kind, obj) for kind, obj in kept) or "nothing"
                problems.append(f"{len(kept)} sources ({names})")
                break
            kind, obj = kept[0]
            if kind == "reg":
                module = module_of(obj.getName())
                hop = {"kind": "reg", "place": module, "slot": None, "inst": obj,
                       "in": data_input(obj), "out": None}
                hops.insert(0, hop)
                if module == "u_front":
                    hop["in"] = None
                    break
                if hop["in"] is None:
                    problems.append(f"register {obj.getName()} has no single data input")
                    break
                continue
            if kind == "bank":
                bank = obj.getInst()
                pin = obj.getMTerm().getName()
                kinds = self.arc_kinds(pin)
                if "combinational" in kinds:
                    related = [rel for rel, arc in self.liberty[pin] if arc == "combinational"]
                    hops.insert(0, {"kind": "pass", "place": bank.getName(), "slot": self.slot(pin),
                                    "inst": bank, "in": bank.findITerm(related[0]), "out": obj})
                    continue
                if "rising_edge" in kinds and pin.startswith("ft_"):
                    inward = pin.replace("_out", "_in")
                    if not {"setup_rising"} <= self.arc_kinds(inward):
                        problems.append(f"{bank.getName()}/{pin} is registered but {inward} has no setup check")
                        break
                    hops.insert(0, {"kind": "station", "place": bank.getName(), "slot": self.slot(pin),
                                    "inst": bank, "in": bank.findITerm(inward), "out": obj})
                    continue
                if "rising_edge" in kinds:
                    hops.insert(0, {"kind": "output", "place": bank.getName(), "slot": None,
                                    "inst": bank, "in": None, "out": obj})
                    break
                problems.append(f"{bank.getName()}/{pin} has no timing arc in the bank view")
                break
            hops.insert(0, {"kind": kind, "place": describe_source(kind, obj), "slot": None,
                            "inst": None, "in": None, "out": None})
            break
        else:
            problems.append("chain longer than the plan allows")
        return hops, gaps, problems

    def scatter_bits(self, bank):
        inst = self.banks[f"u_bank_{bank}"]
        for index in range(self.word):
            pin = inst.findITerm(f"sc_in[{index}]")
            if pin is None:
                raise Unusable(f"u_bank_{bank} has no sc_in[{index}]")
            yield index, {"kind": "input", "place": inst.getName(), "slot": None, "inst": inst,
                          "in": pin, "out": None}

    def collection_bits(self):
        for inst in self.block.getInsts():
            if inst.getName().startswith("u_collect/") and is_register(inst.getMaster()):
                yield inst.getName(), {"kind": "reg", "place": "u_collect", "slot": None, "inst": inst,
                                       "in": data_input(inst), "out": None}


def describe_source(kind, obj):
    if kind == "port":
        return f"port {obj.getName()}"
    if kind == "bank":
        return f"{obj.getInst().getName()}/{obj.getMTerm().getName()}"
    return obj.getName()


def hop_key(hop):
    return (hop["kind"], hop["place"], hop["slot"])


def is_register_hop(hop):
    return hop["kind"] in ("reg", "station", "input", "output")


# geometry

class Geometry:
    def __init__(self, block, tracer):
        self.block = block
        self.tracer = tracer
        self.dbu = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        self.die = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
        boxes = {name: inst.getBBox() for name, inst in tracer.banks.items()}
        south = [boxes[f"u_bank_{name}"] for name in BANKS[:4]]
        west = [boxes[f"u_bank_{name}"] for name in BANKS[4:]]
        self.elbow = (self.die[0], self.die[1], min(box.xMin() for box in south),
                      min(box.yMin() for box in west))
        self.west_spine = (max(box.xMax() for box in west), self.elbow[3], self.elbow[2], self.die[3])
        self.south_spine = (self.elbow[2], max(box.yMax() for box in south), self.die[2], self.elbow[3])

    def um(self, value):
        return value / self.dbu

    def inside_point(self, hop, pin, towards):
        """Top coordinates of the bank register behind a pin, or None."""
        found = self.tracer.inside.register(pin.getMTerm().getName(), towards)
        if found is None:
            return None, None
        name, x, y = found
        point = odb.Point(x, y)
        hop["inst"].getTransform().apply(point)
        return name, (point.x(), point.y())

    def waypoints(self, hops):
        """Points from the first register of a segment to the last, and whether bank insides are in."""
        first, last = hops[0], hops[-1]
        points = []
        complete = True
        if first["kind"] == "reg":
            points.append(center(first["inst"].getBBox()))
        else:
            _, inner = self.inside_point(first, first["out"], "out")
            if inner is None:
                complete = False
            else:
                points.append(inner)
            points.append(center(first["out"].getBBox()))
        for hop in hops[1:-1]:
            points.append(center(hop["in"].getBBox()))
            points.append(center(hop["out"].getBBox()))
        if last["kind"] == "reg":
            points.append(center(last["inst"].getBBox()))
        else:
            points.append(center(last["in"].getBBox()))
            _, inner = self.inside_point(last, last["in"], "in")
            if inner is None:
                complete = False
            else:
                points.append(inner)
        return points, complete


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# timing

class Timing:
    def __init__(self, design, settings):
        self.design = design
        self.note = ""
        self.run(f"set_thread_count {THREADS}")
        self.run("suppress_message STA 1212")
        self.run("define_corners slow")
        for lib in settings["SLOW_LIB_FILES"].split():
            self.run(f"read_liberty -corner slow {{{lib}}}")
        self.run(PINS_PROC)

    def run(self, command):
        """One Tcl command, which must succeed."""
        answer = self.design.evalTclString(
            f"if {{[catch {{{command}}} message]}} {{set answer \"error: $message\"}} else {{set answer ok}}")
        if answer != "ok":
            raise Unusable(f"{command.strip().splitlines()[0]}: {answer}")

    def load(self, args, stage, settings):
        # The SDC sets propagated clocks and takes the mean arrival at the
        # pins only once it is told that the tree exists.
        os.environ["SIGNOFF_MODE"] = "func"
        if stage["tree"]:
            self.run("set ::clock_tree_built 1")
        self.run(f"read_sdc {{{args.sdc}}}")

        if args.spef:
            self.run(f"read_spef {{{args.spef}}}")
            self.note = f"parasitics from {relative(args.spef)}"
        elif stage["routed"]:
            spef = args.work / (Path(args.db).stem + "_extracted.spef")
            self.run(f"source {{{settings['SET_RC_TCL']}}}")
            self.run("define_process_corner -ext_model_index 0 X")
            self.run(f"extract_parasitics -ext_model_file {{{settings['RCX_RULES']}}}")
            self.run(f"write_spef {{{spef}}}")
            if not spef.is_file():
                raise Unusable(f"extraction wrote no {spef}")
            self.run(f"read_spef {{{spef}}}")
            self.note = "parasitics extracted from the routes with OpenRCX"
        else:
            self.run(f"source {{{settings['SET_RC_TCL']}}}")
            self.run("estimate_parasitics -placement")
            self.note = "parasitics estimated from placement"

    def worst_slack(self, options):
        """Worst setup slack in ps of paths through the (option, pins) list, None when no path is timed."""
        lookups = "".join(f"set pins{index} [pins {{{' '.join(pins)}}}]\n"
                          for index, (_, pins) in enumerate(options))
        arguments = " ".join(f"-{option} $pins{index}" for index, (option, _) in enumerate(options))
        command = ("if {[catch {\n" + lookups
                   + "set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 "
                   f"-endpoint_path_count 1 {arguments}]\n"
                   "set slacks {}\n"
                   "foreach path $paths {lappend slacks [get_property $path slack]}\n"
                   "} message]} {set answer \"error: $message\"} else {set answer \"slacks: $slacks\"}")
        result = self.design.evalTclString(command)
        if not result.startswith("slacks:"):
            raise Unusable(f"timing query failed: {result}")
        values = [float(value) for value in result.split()[1:] if value not in ("INF", "-INF")]
        return min(values) if values else None


# STA names carry no escapes, and a list of escaped patterns is not read as
# one, so every pin is looked up by its exact name.
PINS_PROC = """
proc pins {names} {
    set found {}
    foreach name $names {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "no pin $name"
        }
        lappend found $pin
    }
    return $found
}
"""


def sta_name(iterm):
    return "{" + f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}".replace("\\", "") + "}"


def clock_pin(inst):
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() == "CLOCK":
            return iterm
    raise Unusable(f"{inst.getName()} has no clock pin")


def start_option(hop_bits):
    if hop_bits[0]["kind"] == "reg":
        return [("from", sorted({sta_name(clock_pin(hop["inst"])) for hop in hop_bits}))]
    bank = hop_bits[0]["inst"]
    return [("from", [sta_name(bank.findITerm("clk"))]),
            ("through", sorted({sta_name(hop["out"]) for hop in hop_bits}))]


def through_option(hop_bits):
    return [("through", sorted({sta_name(hop["out"]) for hop in hop_bits}))]


def end_option(hop_bits):
    return [("to", sorted({sta_name(hop["in"]) for hop in hop_bits}))]


# settings and stage

def find_stage(block):
    routed = 0
    signal = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        signal += 1
        if net.getWire() is not None:
            routed += 1
    clock = block.findBTerm("clk")
    if clock is None or clock.getNet() is None:
        raise Unusable("no clk port")
    direct = sum(1 for term in clock.getNet().getITerms()
                 if term.getMTerm().getSigType() == "CLOCK" and is_register(term.getInst().getMaster()))
    return {"routed": routed > signal // 2, "routed_nets": routed, "signal_nets": signal,
            "tree": direct == 0, "direct_clock_sinks": direct}


def commit():
    try:
        head = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--untracked-files=no"],
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise Unusable(f"git: {error}") from error
    return head, bool(dirty)


def newest_bank_db():
    for stage in BANK_STAGES:
        path = BANK_RESULTS / f"{stage}.odb"
        if path.is_file():
            return path
    return None


# segments

def bus_name(bus, bank):
    return f"{bus} {BANKS.index(bank)} ({bank})"


def pin_range(iterms):
    groups = defaultdict(list)
    for iterm in iterms:
        base, index = pin_index(iterm.getMTerm().getName())
        groups[base].append(index)
    return ", ".join(f"{base}[{max(indices)}:{min(indices)}]" if len(indices) > 1 else f"{base}[{indices[0]}]"
                     for base, indices in sorted(groups.items()))


def register_text(hop_bits, geometry, towards):
    hop = hop_bits[0]
    if hop["kind"] == "reg":
        return hop["place"]
    label = {"station": f"slot {hop['slot']} register", "input": "input register",
             "output": "drain output register"}[hop["kind"]]
    names = set()
    for bit in hop_bits:
        name, _ = geometry.inside_point(bit, bit["out"] if towards == "out" else bit["in"], towards)
        names.add(name)
    if None not in names:
        label += " (" + ", ".join(sorted(names)) + ")"
    return f"{hop['place']} {label}"


def build_segments(bus, bank, bits, geometry, timing):
    """Segments of one bus from its traced bits, all of which follow one chain."""
    chain = bits[0]["hops"]
    registers = [index for index, hop in enumerate(chain) if is_register_hop(hop)]
    if bus == "scatter":
        registers = registers[1:]
    segments = []
    for number, (first, last) in enumerate(zip(registers, registers[1:])):
        per_bit = [bit["hops"][first:last + 1] for bit in bits]
        layers = set()
        nets = set()
        cells = 0
        lengths = []
        starts = []
        ends = []
        complete = True
        for bit in bits:
            for gap in bit["gaps"][first:last]:
                cells += len(gap["cells"])
                for net in gap["nets"]:
                    if net.getId() not in nets:
                        nets.add(net.getId())
                        layers |= wire_layers(net)
        for hops in per_bit:
            points, whole = geometry.waypoints(hops)
            complete = complete and whole
            lengths.append(manhattan(points))
            starts.append(points[0])
            ends.append(points[-1])
        through = []
        options = start_option([hops[0] for hops in per_bit])
        for position in range(1, last - first):
            hop_bits = [hops[position] for hops in per_bit]
            hop = hop_bits[0]
            options += through_option(hop_bits)
            through.append(f"{hop['place']} slot {hop['slot']} "
                           f"({pin_range(bit['in'] for bit in hop_bits)} to "
                           f"{pin_range(bit['out'] for bit in hop_bits)})")
        start_bits = [hops[0] for hops in per_bit]
        end_bits = [hops[-1] for hops in per_bit]
        slack = timing.worst_slack(options + end_option(end_bits))
        count = len(registers)
        segments.append({
            "bus": bus_name(bus, bank),
            "segment": (f"{register_role(bus, number, count)} to {register_role(bus, number + 1, count)}"),
            "from": register_text(start_bits, geometry, "out"),
            "to": register_text(end_bits, geometry, "in"),
            "through": through,
            "layers": sorted(layers, key=lambda name: (len(name), name)),
            "nets": len(nets),
            "cells": cells,
            "start": [geometry.um(sum(p[0] for p in starts) / len(starts)),
                      geometry.um(sum(p[1] for p in starts) / len(starts))],
            "end": [geometry.um(sum(p[0] for p in ends) / len(ends)),
                    geometry.um(sum(p[1] for p in ends) / len(ends))],
            "length": geometry.um(max(lengths)),
            "inside_included": complete,
            "slack": slack,
            "bits": len(bits),
        })
    return segments


# checks

def check_buses(tracer, geometry):
    """Traced bits of every bus, and (check, text) for every difference from the plan."""
    mismatches = []
    buses = {}
    for bank in BANKS:
        buses[("scatter", bank)] = []
        for index, start in tracer.scatter_bits(bank):
            hops, gaps, problems = tracer.trace(start)
            buses[("scatter", bank)].append({"bit": index, "hops": hops, "gaps": gaps, "problems": problems})
    for bank in BANKS:
        buses[("drain", bank)] = []
    for name, start in tracer.collection_bits():
        if start["in"] is None:
            mismatches.append(("chain", f"collection register {name} has no single data input"))
            continue
        hops, gaps, problems = tracer.trace(start)
        origin = hops[0]
        if origin["kind"] == "output" and origin["place"].startswith("u_bank_"):
            buses[("drain", origin["place"][len("u_bank_"):])].append(
                {"bit": name, "hops": hops, "gaps": gaps, "problems": problems})
        else:
            detail = f" ({'; '.join(problems)})" if problems else ""
            mismatches.append(("ends", f"collection register {name} is fed from {origin['place']}, "
                                       f"not from a bank{detail}"))

    for (bus, bank), bits in buses.items():
        label = bus_name(bus, bank)
        planned = planned_chain(bus, bank)
        expected_bits = tracer.word if bus == "scatter" else DRAIN_DATA + (1 if bank == "h0" else 0)
        if len(bits) != expected_bits:
            mismatches.append(("bits", f"{label}: {len(bits)} bits, the plan has {expected_bits}"))
        for bit in bits:
            for problem in bit["problems"]:
                mismatches.append(("ends", f"{label} bit {bit['bit']}: {problem}"))
        chains = Counter(tuple(hop_key(hop) for hop in bit["hops"]) for bit in bits)
        for chain, count in chains.items():
            if chain[0][0] not in ("reg", "output"):
                mismatches.append(("ends", f"{label}: {count} bits start without a register "
                                           f"({chain_text(chain[:1])})"))
            elif list(chain) != planned:
                category = "stations" if any(kind == "station" for kind, _, _ in planned) else "chain"
                mismatches.append((category, f"{label}: {count} bits run {chain_text(chain)}, the plan has "
                                             f"{chain_text(planned)}"))

    # placement of registers
    for bank in BANKS:
        module = f"u_launch_{bank}"
        outside = registers_outside(geometry, module, geometry.elbow)
        if outside:
            mismatches.append(("elbow", f"{outside} registers of {module} lie outside the elbow"))
    for module in ("u_station_v2", "u_station_v3", "u_drain_station_v2", "u_drain_station_v3"):
        outside = registers_outside(geometry, module, geometry.west_spine)
        if outside:
            mismatches.append(("spine", f"{outside} registers of {module} lie outside the west spine channel"))
    return buses, mismatches


def registers_outside(geometry, module, box):
    count = 0
    total = 0
    for inst in geometry.block.getInsts():
        if inst.getName().startswith(module + "/") and is_register(inst.getMaster()):
            total += 1
            bounds = inst.getBBox()
            if not (inside((bounds.xMin(), bounds.yMin()), box) and inside((bounds.xMax(), bounds.yMax()), box)):
                count += 1
    if total == 0:
        return "all (none found)"
    return count


def chain_text(chain):
    words = []
    for kind, place, slot in chain:
        if kind == "reg":
            words.append(place)
        elif kind in ("pass", "station"):
            words.append(f"{place} slot {slot} {'register' if kind == 'station' else 'feedthrough'}")
        else:
            words.append(f"{place} {kind}")
    return " > ".join(words)


# page

def fmt_point(point):
    return f"({point[0]:.1f}, {point[1]:.1f})"


def paragraph(text):
    return textwrap.fill(text, width=100, break_long_words=False, break_on_hyphens=False)


def write_page(path, info, segments, checks, mismatches):
    lines = []
    add = lines.append
    add("Bus plan")
    add("========")
    add("")
    source = (f"``{info['db']}`` at commit ``{info['commit']}``"
              + (" with local changes" if info["dirty"] else "")
              + f", with the bank view ``{info['bank_lib']}``"
              + (f" and the bank database ``{info['bank_db']}``" if info["bank_db"] else ""))
    add(paragraph("This page is generated by ``tests/busplan/bus_plan.py``, so edit the generator, not the "
                  f"page. It was written from {source}, with the command"))
    add("")
    add(".. code-block:: sh")
    add("")
    add(f"   {info['command']}")
    add("")
    if not info["stage"]["routed"]:
        add(paragraph("**This page is from placement, not from a routed database.** The top has no routes, "
                      "so no layers are listed and the layer check was not made, and every slack is "
                      "estimated from placement parasitics."))
        add("")
    add(paragraph("The top sends one scatter bus to each of the eight banks and takes one drain bus back from "
                  "each. A scatter bus leaves the elbow through its launch register (R5), passes a station or "
                  "a delay register (R6), and ends at the bank's input register (R7). A drain bus leaves the "
                  "bank's drain output register, passes a delay or station register, called the return "
                  "register here, and ends at the collection register in the elbow. In the south arm the "
                  "buses of the far banks run through the nearer banks on their feedthrough slots, and the "
                  "stations of h2 and h3 are the slot 2 registers of h0 and h1. In the west arm the buses run "
                  "in the spine channel and over the banks, with top-level stations for v2 and v3."))
    add("")
    add("Segments")
    add("--------")
    add("")
    inside_note = ("Lengths include the parts inside the banks, taken from the bank database."
                   if info["bank_db"] else
                   "Lengths inside a bank stop at its pins, because no bank database was read.")
    add(paragraph("Every segment runs from one register to the next. Points and lengths are in um, and a "
                  "length is the Manhattan length of the longest bit from register to register, along the "
                  f"bank pins it passes. {inside_note} Layers are those of the top's nets, since inside a "
                  "bank its own routing and its Liberty view apply. Slack is the worst setup slack of the "
                  f"segment at the slow corner in mode func, in ps, with {info['parasitics']}."))
    add("")
    add(".. list-table::")
    add("   :header-rows: 1")
    add("")
    for title in ("bus", "segment", "from", "to", "through", "layers", "start", "end", "length",
                  "slack" if info["stage"]["routed"] else "estimated slack"):
        add(f"   * - {title}" if title == "bus" else f"     - {title}")
    for segment in segments:
        slack = "not timed" if segment["slack"] is None else f"{segment['slack']:+.1f}"
        layers = " ".join(segment["layers"]) or ("none" if info["stage"]["routed"] else "not routed")
        cells = [segment["bus"], segment["segment"], f"``{segment['from']}``", f"``{segment['to']}``",
                 "; ".join(f"``{part}``" for part in segment["through"]) or "",
                 layers, fmt_point(segment["start"]), fmt_point(segment["end"]),
                 f"{segment['length']:.1f}" + ("" if segment["inside_included"] else " to the pins"), slack]
        add(f"   * - {cells[0]}")
        for cell in cells[1:]:
            add(f"     - {cell}" if cell else "     -")
    add("")
    add("Checks against the plan")
    add("-----------------------")
    add("")
    add(".. list-table::")
    add("   :header-rows: 1")
    add("")
    add("   * - check")
    add("     - result")
    for name, result in checks:
        add(f"   * - {name}")
        add(f"     - {result}")
    add("")
    if mismatches:
        add("Mismatches:")
        add("")
        for text in mismatches:
            add(textwrap.fill(text, width=100, initial_indent="* ", subsequent_indent="  ",
                              break_long_words=False))
        add("")
    Path(path).write_text("\n".join(lines))


# main

def parse_args():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--db", default=str(TOP_RESULTS / "6_final.odb"), help="top database")
    parser.add_argument("--bank-lib", default=str(TOP_VIEWS / "gsu_bank_slow.lib"),
                        help="slow Liberty view of the bank that the top was built with")
    parser.add_argument("--bank-db", help="bank database for the registers inside the banks "
                        "(the newest stage of the bank flow by default, 'none' to leave it out)")
    parser.add_argument("--vars", default=str(TOP_VARS), help="the top flow's vars.tcl")
    parser.add_argument("--sdc", default=str(ROOT / "constraints/gsu_top.sdc"))
    parser.add_argument("--spef", help="SPEF of the top (next to the database by default, if there)")
    parser.add_argument("--out", default=str(ROOT / "doc/bus_plan.rst"))
    parser.add_argument("--work", default=str(ROOT / "build/busplan"), help="folder for the JSON and SPEF")
    parser.add_argument("--placed", action="store_true",
                        help="accept a database without routes, with estimated slacks and no layer check")
    args = parser.parse_args()
    args.work = Path(args.work)
    return args


def run(args):
    for path, what in ((args.db, "database"), (args.bank_lib, "bank view"), (args.vars, "vars.tcl"),
                       (args.sdc, "SDC")):
        if not Path(path).is_file():
            raise Unusable(f"{what} {path} not found")
    if args.spef is None:
        candidate = Path(args.db).with_suffix(".spef")
        if candidate.is_file():
            args.spef = str(candidate)
    if args.bank_db is None:
        args.bank_db = newest_bank_db()
    elif args.bank_db == "none":
        args.bank_db = None
    elif not Path(args.bank_db).is_file():
        raise Unusable(f"bank database {args.bank_db} not found")
    args.work.mkdir(parents=True, exist_ok=True)

    settings = read_vars(args.vars, NEEDED_VARS)
    liberty = read_bank_liberty(args.bank_lib)
    head, dirty = commit()

    tech = Tech()
    design = Design(tech)
    timing = Timing(design, settings)
    timing.run(f"read_db {{{args.db}}}")
    block = design.getBlock()
    if block is None:
        raise Unusable(f"{args.db}: no block")
    stage = find_stage(block)
    if not stage["routed"] and not args.placed:
        raise Unusable(f"{args.db} has routes on {stage['routed_nets']} of {stage['signal_nets']} signal nets; "
                       "give --placed to report a placed database")
    if stage["routed"] and stage["routed_nets"] < stage["signal_nets"]:
        print(f"bus_plan: {stage['signal_nets'] - stage['routed_nets']} signal nets have no routes")
    timing.load(args, stage, settings)

    inside = BankInside(args.bank_db)
    tracer = Tracer(block, liberty, inside)
    geometry = Geometry(block, tracer)

    buses, mismatches = check_buses(tracer, geometry)

    segments = []
    for bus in ("scatter", "drain"):
        for bank in BANKS:
            bits = buses[(bus, bank)]
            if not bits:
                continue
            chains = Counter(tuple(hop_key(hop) for hop in bit["hops"]) for bit in bits)
            main_chain = chains.most_common(1)[0][0]
            bits = [bit for bit in bits if tuple(hop_key(hop) for hop in bit["hops"]) == main_chain]
            segments.extend(build_segments(bus, bank, bits, geometry, timing))

    # segments
    for segment in segments:
        name = f"{segment['bus']} {segment['segment']}"
        if segment["slack"] is None:
            mismatches.append(("timing", f"{name} has no timed path"))
        if stage["routed"]:
            outside = sorted(set(segment["layers"]) - set(ROUTING_LAYERS))
            if outside:
                mismatches.append(("layers", f"{name} uses {' '.join(outside)}, outside "
                                             f"{ROUTING_LAYERS[0]} to {ROUTING_LAYERS[-1]}"))
            if not segment["layers"]:
                mismatches.append(("layers", f"{name} has no routed wire"))

    def result(category, good="match"):
        count = sum(1 for kind, _ in mismatches if kind == category)
        return good if count == 0 else f"{count} mismatch{'' if count == 1 else 'es'}"

    checks = [
        ("registers and feedthroughs of every bit, R4 to R7 and drain output to collection",
         result("chain")),
        ("stations of h2 and h3 in the slot 2 registers of h0 and h1", result("stations")),
        ("a register at each end of every segment", result("ends")),
        ("bits per bus", result("bits")),
        ("launch registers in the elbow", result("elbow")),
        ("v2 and v3 stations in the west spine channel", result("spine")),
        (f"layers of the top's nets within {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[-1]}",
         result("layers") if stage["routed"] else "not checked, no routes"),
        ("every segment timed", result("timing")),
    ]
    mismatches = [text for _, text in mismatches]

    info = {
        "command": "openroad -python -no_splash -exit -threads 4 tests/busplan/bus_plan.py "
                   + " ".join(shlex.quote(relative(arg) if Path(arg).exists() else arg) for arg in sys.argv[1:]),
        "db": relative(args.db),
        "commit": head,
        "dirty": dirty,
        "bank_lib": relative(args.bank_lib),
        "bank_db": relative(args.bank_db) if args.bank_db else None,
        "stage": stage,
        "parasitics": timing.note,
    }
    write_page(args.out, info, segments, checks, mismatches)
    (args.work / "bus_plan.json").write_text(json.dumps(
        {"info": info, "segments": segments, "checks": checks, "mismatches": mismatches}, indent=1) + "\n")
    return info, segments, checks, mismatches


def main():
    args = parse_args()
    try:
        info, segments, checks, mismatches = run(args)
    except (Unusable, OSError) as error:
        print(f"bus_plan: cannot run: {error}")
        return 2

    stage = "routed" if info["stage"]["routed"] else "placed"
    print(f"bus_plan: {info['db']} ({stage}), {len(segments)} segments, {info['parasitics']}")
    for segment in segments:
        slack = "not timed" if segment["slack"] is None else f"{segment['slack']:+8.1f} ps"
        print(f"  {segment['bus']:18s} {segment['segment']:28s} {segment['length']:7.1f} um  {slack}  "
              f"{' '.join(segment['layers']) or '-'}")
    for name, result in checks:
        print(f"  check: {name}: {result}")
    for text in mismatches:
        print(f"MISMATCH {text}")
    timed = [segment["slack"] for segment in segments if segment["slack"] is not None]
    print(f"FIGURE bus_plan_stage {stage}")
    if timed:
        print(f"FIGURE bus_plan_worst_slack_ps {min(timed):.1f}")
    print(f"FIGURE bus_plan_longest_segment_um {max(segment['length'] for segment in segments):.1f}")
    print(f"FIGURE bus_plan_mismatches {len(mismatches)}")
    print(f"bus_plan: wrote {info and relative(args.out)}")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
