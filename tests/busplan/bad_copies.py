#!/usr/bin/env python3
"""Copies of a top database that break the bus plan, run as: openroad -python -exit bad_copies.py DB OUT_DIR"""

import sys
from pathlib import Path

import odb


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database, database.getChip().getBlock()


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term.getInst()
    return None


def bypass(path, out):
    """Bit 5 of the h1 scatter bus skips its delay register."""
    database, block = load(path)
    pin = block.findInst("u_bank_h0").findITerm("ft_sc_in[5]")
    net = pin.getNet()
    cell = driver(net)
    while cell is not None and not (cell.getName().startswith("u_delay_h1/") and cell.findITerm("CLK")):
        net = next(term.getNet() for term in cell.getITerms() if term.isInputSignal())
        cell = driver(net)
    if cell is None:
        raise SystemExit("bad_copies: no u_delay_h1 register behind u_bank_h0/ft_sc_in[5]")
    launch = cell.findITerm("D").getNet()
    pin.disconnect()
    pin.connect(launch)
    odb.write_db(database, str(out))
    print(f"bad_copies: {out}: u_bank_h0/ft_sc_in[5] now on {launch.getName()}, before {cell.getName()}")


def station(path, out):
    """The v2 scatter station moves into the elbow."""
    database, block = load(path)
    moved = 0
    for inst in block.getInsts():
        if inst.getName().startswith("u_station_v2/"):
            inst.setLocation(20000, 20000)
            moved += 1
            # On a routed top the station's wires would no longer reach its pins.
            for term in inst.getITerms():
                net = term.getNet()
                if net is not None and net.getWire() is not None:
                    odb.dbWire_destroy(net.getWire())
    odb.write_db(database, str(out))
    print(f"bad_copies: {out}: {moved} cells of u_station_v2 moved to (20, 20)")


def main():
    if len(sys.argv) != 3:
        print("usage: openroad -python -exit bad_copies.py DB OUT_DIR")
        return 2
    folder = Path(sys.argv[2])
    folder.mkdir(parents=True, exist_ok=True)
    bypass(sys.argv[1], folder / "bad_bypass.odb")
    station(sys.argv[1], folder / "bad_station.odb")
    return 0


if __name__ == "__main__":
    sys.exit(main())
