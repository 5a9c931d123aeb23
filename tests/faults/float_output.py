#!/usr/bin/env python3
"""Top netlist with one output port cut from its driver, in place, run as:
python3 float_output.py NETLIST PORT"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: python3 float_output.py NETLIST PORT")
        return 2
    path, port = sys.argv[1], sys.argv[2]
    text = open(path).read()
    module = re.search(r"^module gsu_top\s*\(.*?^endmodule", text, re.M | re.S)
    if module is None:
        print(f"float_output: no module gsu_top in {path}")
        return 1

    # Every connection of the port's net inside gsu_top moves to a new net,
    # so the port keeps its declarations and nothing drives it.
    body = module.group(0)
    header_end = body.index(";") + 1
    declaration = re.compile(rf"^\s*(output|wire)\s+{re.escape(port)}\s*;\s*$")
    use = re.compile(rf"(?<![.\w\\$]){re.escape(port)}\b(?!\s*\[)")
    floating = f"fault_floating_{port}"
    lines = body[header_end:].split("\n")
    moved = 0
    for index, line in enumerate(lines):
        if declaration.match(line):
            continue
        lines[index], count = use.subn(floating, line)
        moved += count
    if moved == 0:
        print(f"float_output: {port} is connected to nothing in gsu_top")
        return 1
    body = body[:header_end] + f"\n  wire {floating};" + "\n".join(lines)
    open(path, "w").write(text[:module.start()] + body + text[module.end():])
    print(f"float_output: {port} cut from its driver, {moved} connections moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
