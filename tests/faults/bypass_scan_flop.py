#!/usr/bin/env python3
"""Placed bank database whose scan chain skips one flop, in place, run as:
openroad -python -exit bypass_scan_flop.py DB [SKIP]"""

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
        print("usage: openroad -python -exit bypass_scan_flop.py DB [SKIP]")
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
    output = flop.findITerm("QN").getNet() if flop is not None else None
    after = next_flop(output) if output is not None else None
    if after is None:
        print(f"bypass_scan_flop: no chain of {skip + 2} directly linked scan flops from scan_in in {sys.argv[1]}")
        return 1

    # The next flop takes the skipped flop's scan input, and the skipped
    # flop's SI is left open, as a stitcher that missed it would leave it.
    scan_input = flop.findITerm("SI")
    link = scan_input.getNet()
    scan_input.disconnect()
    after.findITerm("SI").disconnect()
    after.findITerm("SI").connect(link)
    odb.write_db(database, sys.argv[1])
    print(f"bypass_scan_flop: {flop.getName()} left out, {after.getName()}/SI moved to {link.getName()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
