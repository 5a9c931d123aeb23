#!/usr/bin/env python3
"""Stitch the top's SPEF and the bank's SPEF for flat timing in OpenSTA.

OpenSTA keeps one RC network per top-level net and appends a block net read
with read_spef -path to the network of the net above its first port. A bank
feedthrough is a bare wire from one port to another, so the top nets on its
two sides stay apart and every load behind a feedthrough is left without
parasitics. We therefore move every bank net that touches a port into the
top's file, joined with the top nets it meets into one D_NET, and give the
banks a copy of their SPEF without those nets.
"""

import argparse
import re
import sys
from collections import defaultdict


UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def unescape(name):
    return name.replace("\\", "")


def below(instance, name):
    """A bank's name seen from the top. A divider inside a flat name is
    escaped, or OpenSTA looks for a level of hierarchy that is not there."""
    return instance + "/" + re.sub(r"(?<!\\)/", r"\\/", name)


class Spef:
    def __init__(self, path):
        self.path = path
        self.units = {}
        self.header = []
        self.names = {}
        self.nets = []
        self.read()

    def resolve(self, token):
        # *12, *12:3 and *12:A refer to the name map
        if token.startswith("*") and len(token) > 1 and token[1].isdigit():
            index, sep, rest = token.partition(":")
            if index not in self.names:
                raise ValueError(f"{self.path}: {index} is not in the name map")
            return self.names[index] + sep + rest
        return token

    def read(self):
        section = None
        net = None
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if net is None:
                    if words and words[0] in ("*D_NET", "*R_NET"):
                        if words[0] == "*R_NET":
                            raise ValueError(f"{self.path}:{number}: reduced nets are not handled")
                        net = {"name": self.resolve(words[1]), "cap": float(words[2]),
                               "conn": [], "caps": [], "res": [], "text": [line]}
                        section = None
                        continue
                    self.header.append(line)
                    if words and words[0] in ("*C_UNIT", "*R_UNIT") and len(words) == 3:
                        self.units[words[0]] = float(words[1]) * UNITS[words[2].upper()]
                    if words and words[0] == "*NAME_MAP":
                        section = "map"
                    elif words and words[0].startswith("*") and not words[0][1:2].isdigit():
                        section = None
                    elif section == "map" and len(words) >= 2:
                        self.names[words[0]] = words[1]
                    continue

                net["text"].append(line)
                if not words:
                    continue
                key = words[0]
                if key == "*END":
                    self.nets.append(net)
                    net = None
                elif key in ("*CONN", "*CAP", "*RES", "*INDUC"):
                    section = key
                elif section == "*CONN" and key in ("*P", "*I"):
                    net["conn"].append((key, self.resolve(words[1]), words[2]))
                elif section == "*CAP":
                    if len(words) == 3:
                        net["caps"].append((self.resolve(words[1]), None, float(words[2])))
                    elif len(words) == 4:
                        net["caps"].append((self.resolve(words[1]), self.resolve(words[2]),
                                            float(words[3])))
                    else:
                        raise ValueError(f"{self.path}:{number}: unparsed capacitor: {line.strip()}")
                elif section == "*RES":
                    if len(words) != 4:
                        raise ValueError(f"{self.path}:{number}: unparsed resistor: {line.strip()}")
                    net["res"].append((self.resolve(words[1]), self.resolve(words[2]),
                                       float(words[3])))
                elif section == "*INDUC":
                    pass
                else:
                    raise ValueError(f"{self.path}:{number}: unparsed line: {line.strip()}")
        if net is not None:
            raise ValueError(f"{self.path}: the last D_NET has no *END")
        for unit in ("*C_UNIT", "*R_UNIT"):
            if unit not in self.units:
                raise ValueError(f"{self.path}: no {unit} in the header")


def split_pin(name):
    instance, _, pin = name.rpartition(":")
    return instance, pin


class Merged:
    """One D_NET built from several nets, with its own subnode numbers."""

    def __init__(self):
        self.nodes = {}
        self.conn = []
        self.caps = defaultdict(float)
        self.res = []
        self.pins = set()

    def node(self, key):
        if key not in self.nodes:
            self.nodes[key] = len(self.nodes) + 1
        return self.nodes[key]

    def add(self, net, scope, leaf, junction, cap_scale=1.0, res_scale=1.0):
        """Add a net's RC. leaf maps its pin names to names at the top;
        junction maps its hierarchical pins to shared keys."""
        pins = {}
        for kind, name, direction in net["conn"]:
            key = junction(kind, name)
            if key is not None:
                pins[name] = ("sub", key)
            else:
                pins[name] = ("pin", leaf(kind, name))
                if leaf(kind, name) not in self.pins:
                    self.pins.add(leaf(kind, name))
                    self.conn.append((kind, leaf(kind, name), direction))
        own = net["name"] + ":"

        def local(name):
            if name in pins:
                return pins[name]
            if name.startswith(own) and name[len(own):].isdigit():
                return ("sub", (scope, name))
            return None

        for first, second, value in net["caps"]:
            node = local(first)
            if node is None and second is not None:
                node = local(second)
            if node is None:
                raise ValueError(f"capacitor of {net['name']} on no node of its own: {first} {second}")
            # Coupling goes to ground here, as OpenSTA does by default.
            self.caps[node] += value * cap_scale
        for first, second, value in net["res"]:
            one, two = local(first), local(second)
            if one is None or two is None:
                raise ValueError(f"resistor of {net['name']} to a foreign node: {first} {second}")
            self.res.append((one, two, value * res_scale))

    def elmore(self, seconds):
        """Elmore delay in ps from the driver to every node, and the load
        pins below each node. Pin capacitances are not in the SPEF and are
        left out. Loops are cut where they close, as OpenSTA does."""
        drivers = [("pin", pin) for kind, pin, direction in self.conn
                   if (kind, direction) in (("*I", "O"), ("*P", "I"))]
        loads = {("pin", pin) for kind, pin, direction in self.conn
                 if (kind, direction) in (("*I", "I"), ("*P", "O"))}
        if len(drivers) != 1:
            return None, {}, {}
        neighbours = defaultdict(list)
        for one, two, value in self.res:
            if one != two:
                neighbours[one].append((two, value))
                neighbours[two].append((one, value))
        root = drivers[0]
        order, parent, seen = [], {root: (None, 0.0)}, {root}
        stack = [root]
        while stack:
            node = stack.pop()
            order.append(node)
            for other, value in neighbours[node]:
                if other not in seen:
                    seen.add(other)
                    parent[other] = (node, value)
                    stack.append(other)
        below_cap = {node: self.caps.get(node, 0.0) for node in order}
        below_loads = {node: ({node} if node in loads else set()) for node in order}
        for node in reversed(order):
            up = parent[node][0]
            if up is not None:
                below_cap[up] += below_cap[node]
                below_loads[up] |= below_loads[node]
        delay = {}
        for node in order:
            up, value = parent[node]
            delay[node] = 0.0 if up is None else delay[up] + value * below_cap[node] * seconds * 1e12
        return root, delay, below_loads

    def write(self, out, name):
        def label(node):
            kind, key = node
            if kind == "pin":
                return key
            return f"{name}:{self.node(key)}"

        total = sum(self.caps.values())
        out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
        for kind, pin, direction in self.conn:
            out.write(f"{kind} {pin} {direction}\n")
        out.write("*CAP\n")
        for index, (node, value) in enumerate(sorted(self.caps.items(), key=lambda item: str(item[0])), 1):
            out.write(f"{index} {label(node)} {value:.6g}\n")
        out.write("*RES\n")
        for index, (one, two, value) in enumerate(self.res, 1):
            out.write(f"{index} {label(one)} {label(two)} {value:.6g}\n")
        out.write("*END\n\n")


def bank_connections(netlist, module, widths):
    """(instance, port bit) -> net name at the top, from a netlist that
    OpenROAD wrote, where a bus pin is a concatenation of single bits."""
    text = open(netlist).read()
    found = {}
    pattern = re.compile(r"^\s*" + re.escape(module) + r"\s+(\S+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        instance = match.group(1).lstrip("\\")
        body = match.group(2)
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)\s*(?:,|$)", body, re.S):
            port, expression = pin.group(1), pin.group(2).strip()
            if port not in widths:
                raise ValueError(f"{netlist}: {instance} has a pin {port} that {module} lacks")
            width = widths[port]
            if expression.startswith("{"):
                bits = [word for word in re.split(r"\s*,\s*", expression[1:-1].strip()) if word]
            elif expression:
                bits = [expression]
            else:
                bits = []
            if len(bits) == 1 and width > 1:
                bits = [f"{bits[0]}[{index}]" for index in range(width - 1, -1, -1)]
            if bits and len(bits) != width:
                raise ValueError(f"{netlist}: {instance}.{port} has {len(bits)} bits, not {width}")
            for offset, net in enumerate(bits):
                net = net.strip()
                if re.fullmatch(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+", net):
                    continue
                name = f"{port}[{width - 1 - offset}]" if width > 1 else port
                found[(instance, name)] = net.lstrip("\\")
    return found


def port_widths(netlist, module):
    text = open(netlist).read()
    header = re.search(r"^module\s+" + re.escape(module) + r"\b.*?\);(.*?)(?=^\s*(?:wire|assign|reg|\w+\s+\S+\s*\())",
                       text, re.M | re.S)
    if not header:
        raise ValueError(f"{netlist}: no module {module}")
    widths = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", header.group(1), re.M):
        high, low = match.group(2), match.group(3)
        widths[match.group(4)] = abs(int(high) - int(low)) + 1 if high else 1
    if not widths:
        raise ValueError(f"{netlist}: {module} has no ports")
    return widths


def sta_pin(name):
    """u_bank_h0/output3:Y or a port name, as OpenSTA prints it."""
    instance, sep, pin = name.rpartition(":")
    return unescape(f"{instance}/{pin}" if sep else name)


def spef_name(net):
    # an escaped identifier keeps its brackets as part of the name
    if re.fullmatch(r"[A-Za-z_][\w$]*\[\d+\]", net):
        return net
    return re.sub(r"([\[\]/])", r"\\\1", net)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="SPEF of gsu_top")
    parser.add_argument("--bank", required=True, help="SPEF of gsu_bank")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--module", default="gsu_bank")
    parser.add_argument("--top-out", required=True)
    parser.add_argument("--bank-out", required=True)
    parser.add_argument("--ports-out", required=True,
                        help="wire delay to every bank pin and from it to the loads behind it")
    args = parser.parse_args()

    widths = port_widths(args.bank_netlist, args.module)
    connections = bank_connections(args.top_netlist, args.module, widths)
    instances = sorted({instance for instance, _ in connections})
    if not instances:
        raise ValueError(f"{args.top_netlist}: no instance of {args.module}")

    bank = Spef(args.bank)
    top = Spef(args.top)

    # bank nets at ports
    port_net = {}
    boundary = {}
    for net in bank.nets:
        ports = [unescape(name) for kind, name, _ in net["conn"] if kind == "*P"]
        if ports:
            boundary[net["name"]] = net
            for port in ports:
                if port in port_net:
                    raise ValueError(f"{args.bank}: port {port} is on two nets")
                port_net[port] = net
    if not boundary:
        raise ValueError(f"{args.bank}: no net reaches a port")

    # top nets, bank pins and bank nets in groups of one electrical net
    parent = {}

    def find(item):
        while parent.setdefault(item, item) != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    def union(first, second):
        parent[find(first)] = find(second)

    for (instance, port), net in connections.items():
        union(("net", unescape(net)), ("port", instance, port))
    for instance in instances:
        for port, net in port_net.items():
            union(("port", instance, port), ("bank", instance, net["name"]))

    top_by_name = {}
    for net in top.nets:
        key = unescape(net["name"])
        top_by_name[key] = net
        for kind, name, _ in net["conn"]:
            if kind == "*I":
                instance, pin = split_pin(name)
                if instance in instances:
                    if connections.get((instance, unescape(pin))) is None:
                        raise ValueError(f"{args.top}: {name} is on {net['name']}, "
                                         f"which the netlist does not connect there")
                    union(("net", key), ("port", instance, unescape(pin)))

    groups = defaultdict(list)
    for item in list(parent):
        groups[find(item)].append(item)

    def junction_top(kind, name):
        if kind == "*I":
            instance, pin = split_pin(name)
            if instance in instances:
                return ("port", instance, unescape(pin))
        return None

    def leaf_top(kind, name):
        return name

    ports = open(args.ports_out, "w")
    ports.write("instance\tport\tdriver\twire_ps\tloads_behind_ps\n")
    with open(args.top_out, "w") as out:
        out.writelines(top.header)
        written = set()
        for root, members in sorted(groups.items(), key=lambda item: str(item[0])):
            merged = Merged()
            names = []
            for member in sorted(members):
                if member[0] == "net":
                    if member[1] in top_by_name:
                        net = top_by_name[member[1]]
                        merged.add(net, member, leaf_top, junction_top)
                        names.append(net["name"])
                    else:
                        names.append(spef_name(member[1]))
                elif member[0] == "bank":
                    _, instance, bank_name = member
                    merged.add(boundary[bank_name], member,
                               lambda kind, name, instance=instance: below(instance, name),
                               lambda kind, name, instance=instance:
                                   ("port", instance, unescape(name)) if kind == "*P" else None,
                               bank.units["*C_UNIT"] / top.units["*C_UNIT"],
                               bank.units["*R_UNIT"] / top.units["*R_UNIT"])
            if not names:
                # bank nets that reach no net of the top keep their own name
                names = [below(member[1], member[2]) for member in members if member[0] == "bank"]
            # Every net of the group gets the whole network, because OpenSTA
            # picks one of them for the driver by its own rule.
            for name in names:
                merged.write(out, name)
                written.add(unescape(name))

            junctions = [member for member in members if member[0] == "port"]
            if junctions:
                root, delay, loads = merged.elmore(top.units["*C_UNIT"] * top.units["*R_UNIT"])
                for _, instance, port in sorted(junctions):
                    node = ("sub", ("port", instance, port))
                    if node not in delay:
                        ports.write(f"{instance}\t{port}\t-\t-\t-\n")
                        continue
                    behind = ",".join(f"{sta_pin(load[1])}={delay[load] - delay[node]:.2f}"
                                      for load in sorted(loads[node]))
                    ports.write(f"{instance}\t{port}\t{sta_pin(root[1])}\t{delay[node]:.2f}\t{behind or '-'}\n")
        for net in top.nets:
            if unescape(net["name"]) not in written:
                out.writelines(net["text"])

    ports.close()

    with open(args.bank_out, "w") as out:
        out.writelines(bank.header)
        for net in bank.nets:
            if net["name"] not in boundary:
                out.writelines(net["text"])

    across = sum(1 for members in groups.values()
                 if len({m[1] for m in members if m[0] == "bank"}) > 1)
    print(f"stitch_spef: {len(instances)} instances of {args.module}, {len(boundary)} bank nets "
          f"at ports moved to the top, {across} nets reach more than one bank")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"stitch_spef: {error}", file=sys.stderr)
        sys.exit(2)
