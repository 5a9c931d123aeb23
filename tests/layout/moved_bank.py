#!/usr/bin/env python3
"""Copy of a top database with one bank moved, run as: openroad -python -exit moved_bank.py DB OUT BANK DX_UM"""

import sys

import odb


def main():
    if len(sys.argv) != 5:
        print("usage: openroad -python -exit moved_bank.py DB OUT BANK DX_UM")
        return 2
    source, out, name, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    database = odb.dbDatabase.create()
    odb.read_db(database, source)
    block = database.getChip().getBlock()
    inst = block.findInst(name)
    if inst is None:
        print(f"moved_bank: no instance {name}")
        return 2

    # A fixed instance keeps its place, so it is freed for the move.
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    x, y = inst.getLocation()
    inst.setLocation(x + round(shift * block.getDbUnitsPerMicron()), y)
    inst.setPlacementStatus(status)
    odb.write_db(database, out)
    print(f"moved_bank: {out}: {name} moved by {shift} um to x = {inst.getLocation()[0] / block.getDbUnitsPerMicron():.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
