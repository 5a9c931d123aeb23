"""Structural Verilog netlists as written by OpenROAD and Yosys"""
import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | \\(?P<escaped>\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;.:=\#])
""", re.S | re.X)

CONSTANTS = {"0": "1'b0", "1": "1'b1", "x": "1'bx", "z": "1'bz", "?": "1'bz"}


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bits of a port or wire, most significant first"""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction
                for bit in self.bits(port)]


def constant_bits(text):
    """Bits of a Verilog number, most significant first"""
    if "'" not in text:
        value = int(text)
        return [CONSTANTS[digit] for digit in format(value, "032b")]
    size, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").strip()
    width = int(size) if size else 32
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = []
        for digit in digits:
            if digit.lower() in "xz?":
                bits += [digit.lower()] * 4
            else:
                bits += list(format(int(digit, 16), "04b"))
    elif base == "o":
        bits = []
        for digit in digits:
            if digit.lower() in "xz?":
                bits += [digit.lower()] * 3
            else:
                bits += list(format(int(digit, 8), "03b"))
    else:
        bits = list(format(int(digits), "b"))
    bits = [bit.lower() for bit in bits]
    if len(bits) < width:
        fill = bits[0] if bits[0] in "xz" else "0"
        bits = [fill] * (width - len(bits)) + bits
    return [CONSTANTS[bit] for bit in bits[-width:]]


def is_constant(bit):
    return bit.startswith("1'b")


class Parser:
    def __init__(self, text, source):
        self.source = source
        self.tokens = []
        self.lines = []
        position = 0
        line = 1
        for match in TOKEN.finditer(text):
            if match.start() != position:
                self.fail_at(line, f"unparsed text {text[position:match.start()][:40]!r}")
            position = match.end()
            kind = match.lastgroup
            if kind != "space":
                value = match.group(kind)
                self.tokens.append((kind, value))
                self.lines.append(line)
            line += match.group(0).count("\n")
        if position != len(text):
            self.fail_at(line, f"unparsed text {text[position:][:40]!r}")
        self.index = 0

    def fail_at(self, line, message):
        raise NetlistError(f"{self.source}:{line}: {message}")

    def fail(self, message):
        line = self.lines[min(self.index, len(self.lines) - 1)] if self.lines else 0
        self.fail_at(line, message)

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "")

    def take(self, value=None):
        kind, text = self.peek()
        if kind == "end":
            self.fail("unexpected end of file")
        if value is not None and text != value:
            self.fail(f"expected {value!r}, found {text!r}")
        self.index += 1
        return kind, text

    def identifier(self):
        kind, text = self.take()
        if kind not in ("name", "escaped"):
            self.fail(f"expected a name, found {text!r}")
        return text

    def integer(self):
        kind, text = self.take()
        if kind != "number" or not text.isdigit():
            self.fail(f"expected an integer, found {text!r}")
        return int(text)

    def modules(self):
        modules = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.fail(f"expected module, found {self.peek()[1]!r}")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    self.fail("ANSI port lists are not supported")
                module.ports.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            keyword = self.peek()[1]
            if keyword == "endmodule":
                self.take()
                break
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif keyword == "assign":
                self.assign(module)
            elif self.peek()[0] in ("name", "escaped"):
                self.instance(module)
            else:
                self.fail(f"unexpected {keyword!r} in module {module.name}")
        return module

    def declaration(self, module):
        _, keyword = self.take()
        if self.peek()[1] == "wire":
            self.take()
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.integer()
            self.take(":")
            low = self.integer()
            self.take("]")
            span = (high, low)
        while True:
            name = self.identifier()
            if keyword != "wire":
                module.directions[name] = keyword
            if span is not None:
                module.ranges[name] = span
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def assign(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                right = right[-len(left):] if len(right) > len(left) else \
                    ["1'b0"] * (len(left) - len(right)) + right
            module.assigns.extend(zip(left, right))
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        master = self.identifier()
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                _, text = self.take()
                depth += {"(": 1, ")": -1}.get(text, 0)
        instance = Instance(master, self.identifier())
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(f"instance {instance.name}: only named connections are supported")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def expression(self, module):
        kind, text = self.peek()
        if text == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.integer()
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(text)
        name = self.identifier()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        high = self.integer()
        if self.peek()[1] == ":":
            self.take(":")
            low = self.integer()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]


def read(paths):
    """Modules of one or more netlist files, by name"""
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        for name, module in Parser(text, str(path)).modules().items():
            if name in modules:
                raise NetlistError(f"{path}: module {name} defined twice")
            modules[name] = module
    return modules
