"""Reading the flow's databases and settings, for scripts run under openroad -python"""

import os
import re
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parents[2]


class Unusable(Exception):
    pass


def read_vars(path, needed):
    """The flow's vars.tcl, with $::env(NAME) taken from the file itself or the environment."""
    values = {}
    pattern = re.compile(r'^set env\((\w+)\) "(.*)"$')
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line.strip())
        if match:
            values[match.group(1)] = match.group(2)

    def expand(text):
        def one(found):
            name = found.group(1)
            if name in values:
                return expand(values[name])
            if name in os.environ:
                return os.environ[name]
            raise Unusable(f"{path}: $::env({name}) is not set")
        return re.sub(r"\$::env\((\w+)\)", one, text)

    missing = [name for name in needed if name not in values]
    if missing:
        raise Unusable(f"{path}: no {', '.join(missing)}")
    return {name: expand(values[name]) for name in needed}


def load(path, design=None):
    """The database and its block, which must be named design when that is given."""
    if not Path(path).is_file():
        raise Unusable(f"{path}: no such database")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise Unusable(f"{path}: no block")
    block = chip.getBlock()
    if design is not None and block.getName() != design:
        raise Unusable(f"{path}: block {block.getName()}, not {design}")
    return database, block


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def relative(path):
    absolute = Path(os.path.abspath(path))
    try:
        return str(absolute.relative_to(ROOT))
    except ValueError:
        return str(absolute)
