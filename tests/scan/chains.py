"""Scan chains traced through a netlist, across the instances of hardened blocks"""
import re

from netlist import is_constant

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7_75t_(R|L|SL)$")
STORAGE = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
AND2 = re.compile(r"^AND2x\d+_ASAP7_75t_(R|L|SL)$")


def bit_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


class Endpoint:
    """Where a net comes from once buffers and inverters are passed"""

    def __init__(self, kind, name, instance=None, pin=None, inversions=0):
        self.kind = kind
        self.name = name
        self.instance = instance
        self.pin = pin
        self.inversions = inversions

    def describe(self):
        if self.kind == "pin":
            return f"{self.instance.master} {self.instance.name} pin {self.pin}"
        return f"{self.kind} {self.name}"


class Element:
    """One link of a chain: a scan flop, or a block with its own chain"""

    def __init__(self, instance, block=None):
        self.instance = instance
        self.block = block
        self.name = instance.name
        if block is None:
            self.input_pin, self.output_pin, self.enable_pin = "SI", "QN", "SE"
            self.length, self.parity = 1, 1
        else:
            self.input_pin, self.output_pin, self.enable_pin = "scan_in", "scan_out", "scan_en"
            chain = block.chains[0] if len(block.chains) == 1 else None
            self.length = chain.length if chain else 0
            self.parity = chain.parity if chain else 0

    def last_flop(self):
        if self.block is None:
            return self.name
        chain = self.block.chains[0] if len(self.block.chains) == 1 else None
        if chain is None or not chain.elements:
            return self.name
        return f"{self.name}/{chain.elements[-1].last_flop()}"


class Chain:
    def __init__(self, index, scan_out):
        self.index = index
        self.scan_out = scan_out
        self.scan_in = None
        self.elements = []
        self.parity = 0
        self.clocks = set()
        self.problems = []
        self.gated = False

    @property
    def length(self):
        return sum(element.length for element in self.elements)

    def last_flop(self):
        return self.elements[-1].last_flop() if self.elements else None


class View:
    """Drivers of every net of one module"""

    def __init__(self, module, directions):
        self.module = module
        self.inputs = set(module.port_bits("input"))
        self.alias = dict(module.assigns)
        self.driver = {}
        self.problems = []
        for instance in module.instances:
            pins = directions.get(instance.master)
            if pins is None:
                raise KeyError(f"no model for {instance.master} ({instance.name})")
            for pin, bits in instance.pins.items():
                if pins.get(pin) != "output":
                    continue
                for bit in bits:
                    if bit in self.driver:
                        self.problems.append(f"net {bit} has two drivers")
                    self.driver[bit] = (instance, pin)

    def trace(self, net):
        """Follow a net back through buffers, inverters and assigns"""
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                return Endpoint("loop", net, inversions=inversions)
            seen.add(net)
            if is_constant(net):
                return Endpoint("constant", net, inversions=inversions)
            if net in self.alias:
                net = self.alias[net]
                continue
            if net in self.driver:
                instance, pin = self.driver[net]
                if BUFFER.match(instance.master) or INVERTER.match(instance.master):
                    inversions += 1 if INVERTER.match(instance.master) else 0
                    source = instance.pins.get("A", [])
                    if len(source) != 1:
                        return Endpoint("pin", net, instance, pin, inversions)
                    net = source[0]
                    continue
                return Endpoint("pin", net, instance, pin, inversions)
            if net in self.inputs:
                return Endpoint("port", net, inversions=inversions)
            return Endpoint("undriven", net, inversions=inversions)

    def clock(self, net):
        """Port that clocks a net, through the clock tree and clock gates"""
        while True:
            end = self.trace(net)
            if end.kind == "pin" and CLOCK_GATE.match(end.instance.master) and end.pin == "GCLK":
                net = end.instance.pins["CLK"][0]
                continue
            if end.kind == "port":
                return end.name
            return end.describe()


class Block:
    """Chains of one module, with what is wrong with them"""

    def __init__(self, design, name):
        self.name = name
        self.module = design.modules[name]
        self.chains = []
        self.problems = []
        self.scan_flops = 0
        self.storage = 0
        self.view = View(self.module, design.directions)
        self.problems += self.view.problems
        self.trace_chains(design)

    def trace_chains(self, design):
        module = self.module
        view = self.view
        scan_ins = module.bits("scan_in") if module.directions.get("scan_in") == "input" else []
        scan_outs = module.bits("scan_out") if module.directions.get("scan_out") == "output" else []
        if not scan_ins or not scan_outs:
            self.problems.append(f"{module.name} has no scan_in and scan_out ports")

        # links
        elements = []
        for instance in module.instances:
            if SCAN_FLOP.match(instance.master):
                elements.append(Element(instance))
            elif instance.master in design.modules:
                block = design.block(instance.master)
                if "scan_in" in block.module.directions:
                    if len(block.chains) != 1:
                        self.problems.append(f"{instance.name}: {block.name} has "
                                             f"{len(block.chains)} chains, one expected")
                    elements.append(Element(instance, block))
                elif block.scan_flops:
                    self.problems.append(f"{instance.name}: {block.scan_flops} scan flops "
                                         "in a block without scan ports")
            elif STORAGE.match(instance.master):
                self.storage += 1
        self.scan_flops = sum(element.length for element in elements)
        self.storage += sum(element.block.storage for element in elements if element.block)
        by_output = {(element.name, element.output_pin): element for element in elements}

        # scan enable of every flop and clock gate
        bad_enable = {}
        for instance in module.instances:
            if not (SCAN_FLOP.match(instance.master) or CLOCK_GATE.match(instance.master)
                    or (instance.master in design.modules and "scan_en" in instance.pins)):
                continue
            pin = "scan_en" if instance.master in design.modules else "SE"
            bits = instance.pins.get(pin, [])
            end = view.trace(bits[0]) if len(bits) == 1 else Endpoint("unconnected", pin)
            if end.kind != "port" or end.name != "scan_en" or end.inversions % 2:
                bad_enable[instance.name] = end.describe() + (" inverted" if end.inversions % 2 else "")

        # walk back from every scan_out bit
        owner = {}
        for out_bit in reversed(scan_outs):
            chain = Chain(bit_index(out_bit), out_bit)
            self.chains.append(chain)
            end = view.trace(out_bit)
            parity = end.inversions
            # An AND with scan_en may hold the output low outside shift;
            # the chain goes on through its other input.
            if end.kind == "pin" and AND2.match(end.instance.master) and end.pin == "Y":
                inputs = [end.instance.pins.get(pin, []) for pin in ("A", "B")]
                ends = [view.trace(bits[0]) if len(bits) == 1 else None for bits in inputs]
                enable = [e is not None and e.kind == "port" and e.name == "scan_en"
                          and e.inversions % 2 == 0 for e in ends]
                if enable.count(True) == 1 and ends[enable.index(False)] is not None:
                    chain.gated = True
                    end = ends[enable.index(False)]
                    parity += end.inversions
            links = []
            while True:
                if end.kind == "port" and end.name in scan_ins:
                    chain.scan_in = end.name
                    break
                element = by_output.get((end.instance.name, end.pin)) if end.kind == "pin" else None
                if element is None:
                    where = f"input of {links[-1].name}" if links else chain.scan_out
                    chain.problems.append(f"broken at {where}, driven by {end.describe()}")
                    break
                if element.name in owner:
                    chain.problems.append(f"{element.name} already on chain {owner[element.name]}")
                    break
                owner[element.name] = chain.index
                links.append(element)
                parity += element.parity
                bits = element.instance.pins.get(element.input_pin, [])
                end = view.trace(bits[0]) if len(bits) == 1 else \
                    Endpoint("unconnected", element.input_pin)
                parity += end.inversions
            chain.elements = list(reversed(links))
            chain.parity = parity % 2
            if chain.scan_in is not None and bit_index(chain.scan_in) != chain.index:
                chain.problems.append(f"starts at {chain.scan_in}")

            # clocks and enables of its links
            for element in chain.elements:
                if element.block is None:
                    chain.clocks.add(view.clock(element.instance.pins["CLK"][0]))
                else:
                    for clock in element.block.chains[0].clocks if element.block.chains else []:
                        bits = element.instance.pins.get(clock, [])
                        chain.clocks.add(view.clock(bits[0]) if len(bits) == 1 else f"{clock} open")
                    if element.block.problems or any(c.problems for c in element.block.chains):
                        chain.problems.append(f"{element.name}: its own chain fails")
                if element.name in bad_enable:
                    chain.problems.append(f"{element.name}: scan enable from {bad_enable.pop(element.name)}")
            if len(chain.clocks) > 1:
                chain.problems.append(f"mixes clocks {', '.join(sorted(chain.clocks))}")
        self.chains.sort(key=lambda chain: chain.index)

        # links and clock gates outside every chain
        stray = [element.name for element in elements if element.name not in owner]
        if stray:
            self.problems.append(f"{len(stray)} scan links on no chain, first {', '.join(stray[:3])}")
        if bad_enable:
            names = sorted(bad_enable)
            self.problems.append(f"{len(names)} scan enables not from scan_en, first "
                                 f"{names[0]} from {bad_enable[names[0]]}")
        used = {chain.scan_in for chain in self.chains if chain.scan_in}
        for bit in scan_ins:
            if bit not in used:
                self.problems.append(f"{bit} starts no chain")


class Design:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = dict(directions)
        for name, module in modules.items():
            self.directions[name] = dict(module.directions)
        self.blocks = {}

    def block(self, name):
        if name not in self.blocks:
            self.blocks[name] = Block(self, name)
        return self.blocks[name]
