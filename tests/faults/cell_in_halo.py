#!/usr/bin/env python3
"""Database with one standard cell moved into the halo of its first macro, in place, run as:
openroad -python -exit cell_in_halo.py DB"""

import sys

import odb


def main():
    if len(sys.argv) != 2:
        print("usage: openroad -python -exit cell_in_halo.py DB")
        return 2
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    macro = next((inst for inst in block.getInsts() if inst.getMaster().isBlock()), None)
    cell = next((inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"), None)
    if macro is None or cell is None:
        print(f"cell_in_halo: no macro or no standard cell in {sys.argv[1]}")
        return 1

    # The cell abuts the macro's edge that faces the central band, where no
    # other macro's halo lies.
    box = macro.getBBox()
    die = block.getDieArea()
    height = cell.getMaster().getHeight()
    x = (box.xMin() + box.xMax() - cell.getMaster().getWidth()) // 2
    if box.yMin() + box.yMax() < die.yMin() + die.yMax():
        y = box.yMax()
    else:
        y = box.yMin() - height
    status = cell.getPlacementStatus()
    cell.setPlacementStatus("PLACED")
    cell.setLocation(x, y)
    cell.setPlacementStatus(status)
    odb.write_db(database, sys.argv[1])
    dbu = block.getDbUnitsPerMicron()
    print(f"cell_in_halo: {cell.getName()} placed at ({x / dbu:.3f}, {y / dbu:.3f}) um, against {macro.getName()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
