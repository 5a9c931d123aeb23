#!/usr/bin/env python3
"""Placed bank database with one scan link cut, in place, run as:
openroad -python -exit cut_scan_link.py DB [SKIP]"""

import sys

import odb


def next_flop(net):
    """Scan flop whose SI the net drives directly, as bank_scan_chain.tcl links them"""
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() == "SI" and iterm.getInst().getMaster().getName().startswith("SDFH"):
            return iterm.getInst()
    return None


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: openroad -python -exit cut_scan_link.py DB [SKIP]")
        return 2
    skip = int(sys.argv[2]) if len(sys.argv) == 3 else 100
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    port = block.findBTerm("scan_in")
    net = port.getNet() if port is not None else None
    flop = next_flop(net) if net is not None else None
    for _ in range(skip):
        output = flop.findITerm("QN").getNet() if flop is not None else None
        flop = next_flop(output) if output is not None else None
    if flop is None:
        print(f"cut_scan_link: no chain of {skip + 1} directly linked scan flops from scan_in in {sys.argv[1]}")
        return 1

    scan_input = flop.findITerm("SI")
    net = scan_input.getNet().getName()
    scan_input.disconnect()
    odb.write_db(database, sys.argv[1])
    print(f"cut_scan_link: {flop.getName()}/SI taken off {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
