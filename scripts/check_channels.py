#!/usr/bin/env python3
"""Widths of the plain channels between the partitions of the top-level database.

Run as: scripts/check_channels.py build/csi_tracker/final.odb
It re-runs itself under 'openroad -python' when the odb module is not at hand.
"""

import argparse
import os
import sys

try:
    import odb
except ImportError:
    odb = None

CHANNEL_MOST_UM = 12.0
PARTITIONS = 4
PARTITION_MASTER = "csi_partition"


class Judge:
    def __init__(self):
        self.passed = self.failed = 0

    def item(self, name, good, text):
        self.passed += bool(good)
        self.failed += not good
        print(f"{'pass' if good else 'FAIL'} {name}: {text}")


def overlaps(box, left, bottom, right, top):
    return box.xMax() > left and box.xMin() < right and box.yMax() > bottom and box.yMin() < top


def check(judge, block):
    dbu = block.getDbUnitsPerMicron()
    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION_MASTER]
    names = ", ".join(sorted(inst.getName() for inst in partitions))
    judge.item("partitions/count", len(partitions) == PARTITIONS, f"{len(partitions)} instances of {PARTITION_MASTER} ({names})")
    unplaced = [inst.getName() for inst in partitions if not inst.isPlaced()]
    judge.item("partitions/placed", bool(partitions) and not unplaced,
               f"not placed: {', '.join(unplaced)}" if unplaced else f"{len(partitions)} placed")
    if len(partitions) < 2 or unplaced:
        return

    # Row along the strip, west to east
    partitions.sort(key=lambda inst: inst.getBBox().xMin())
    boxes = [inst.getBBox() for inst in partitions]
    bottom, top = max(box.yMin() for box in boxes), min(box.yMax() for box in boxes)
    judge.item("partitions/row", top > bottom,
               f"they share {(top - bottom) / dbu:.2f} um of height" if top > bottom else "they do not stand side by side in one row")
    if top <= bottom:
        return

    # A gap that holds a macro is the centre region; every other gap is a plain channel.
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getMaster().getName() != PARTITION_MASTER]
    channels = 0
    for west, east in zip(partitions, partitions[1:]):
        left, right = west.getBBox().xMax(), east.getBBox().xMin()
        name = f"channel/{west.getName()}-{east.getName()}"
        if right < left:
            judge.item(name, False, f"the outlines overlap by {(left - right) / dbu:.3f} um")
            continue
        inside = [inst.getName() for inst in macros if overlaps(inst.getBBox(), left, bottom, right, top)]
        width = (right - left) / dbu
        if inside:
            print(f"note: {west.getName()} to {east.getName()} is {width:.2f} um and holds {', '.join(sorted(inside))}, so it is no plain channel")
            continue
        channels += 1
        judge.item(name, width <= CHANNEL_MOST_UM, f"{width:.2f} um (at most {CHANNEL_MOST_UM:g})")
    judge.item("channel/found", channels > 0, f"{channels} plain channels measured")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("database", help="placed .odb of csi_tracker")
    arguments = parser.parse_args()

    if odb is None:
        os.execvp("openroad", ["openroad", "-python", "-exit", "-no_init", os.path.abspath(__file__), *sys.argv[1:]])

    judge = Judge()
    block = None
    if not os.path.isfile(arguments.database):
        judge.item("database", False, f"{arguments.database} does not exist")
    else:
        database = odb.dbDatabase.create()
        odb.read_db(database, arguments.database)
        block = database.getChip().getBlock() if database.getChip() else None
        judge.item("database", block is not None and block.getName() == "csi_tracker",
                   f"design {block.getName()}" if block else "no design in the database")
    if block is not None and block.getName() == "csi_tracker":
        check(judge, block)

    print(f"{judge.passed} passed, {judge.failed} failed")
    sys.stdout.flush()
    os._exit(1 if judge.failed or not judge.passed else 0)


if __name__ == "__main__":
    main()
