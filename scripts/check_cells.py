#!/usr/bin/env python3
"""SLVT share of the cells and hold-buffer share of the cell area, per level and for the whole tracker.

Run as: scripts/check_cells.py --partition build/csi_partition/final.odb --top build/csi_tracker/final.odb
Either database may be given alone. It re-runs itself under 'openroad -python' when the odb module is not at hand.
"""

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    odb = None

SLVT_MOST = 0.35
HOLD_AREA_BELOW = 0.10
PARTITION_COPIES = 4

# ASAP7 cell names end in the Vt flavour: _L (LVT), _R (RVT), _SL (SLVT).
VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# repair_timing -hold names every buffer it inserts holdN; HB cells are the
# kit's delay buffers, counted under any name.
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
HOLD_MASTER = re.compile(r"^HB\d")


class Tally:
    def __init__(self):
        self.cells = 0
        self.by_vt = {"L": 0, "R": 0, "SL": 0}
        self.area = 0.0
        self.hold_cells = 0
        self.hold_area = 0.0
        self.unknown = []

    def add(self, other, copies=1):
        self.cells += copies * other.cells
        for vt in self.by_vt:
            self.by_vt[vt] += copies * other.by_vt[vt]
        self.area += copies * other.area
        self.hold_cells += copies * other.hold_cells
        self.hold_area += copies * other.hold_area
        self.unknown += other.unknown


def tally(block):
    """Standard cells of the block, without taps, fillers and decaps. Macros and hardened partitions are left out."""
    found = Tally()
    units = block.getDbUnitsPerMicron()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or PHYSICAL.match(name):
            continue
        area = master.getWidth() * master.getHeight() / units ** 2
        found.cells += 1
        found.area += area
        vt = VT.search(name)
        if vt:
            found.by_vt[vt[1]] += 1
        else:
            found.unknown.append(f"{inst.getName()} ({name})")
        if HOLD_NAME.search(inst.getName()) or HOLD_MASTER.match(name):
            found.hold_cells += 1
            found.hold_area += area
    return found


class Judge:
    def __init__(self):
        self.passed = self.failed = 0

    def item(self, name, good, text):
        self.passed += bool(good)
        self.failed += not good
        print(f"{'pass' if good else 'FAIL'} {name}: {text}")


def judge_tally(judge, label, found):
    if not found.cells:
        judge.item(f"{label}/cells", False, "no standard cell found")
        return
    judge.item(f"{label}/vt_known", not found.unknown,
               f"{len(found.unknown)} cells have no Vt suffix ({', '.join(found.unknown[:3])})" if found.unknown
               else f"every one of {found.cells} cells has a Vt suffix")
    shares = ", ".join(f"{vt} {found.by_vt[vt]}" for vt in ("L", "R", "SL"))
    slvt = found.by_vt["SL"] / found.cells
    judge.item(f"{label}/slvt", slvt <= SLVT_MOST, f"{100 * slvt:.1f}% of {found.cells} cells are SLVT ({shares}; at most {100 * SLVT_MOST:.0f}%)")
    hold = found.hold_area / found.area
    judge.item(f"{label}/hold_buffers", hold < HOLD_AREA_BELOW,
               f"{found.hold_cells} hold buffers, {found.hold_area:.1f} of {found.area:.1f} um2 or {100 * hold:.2f}% "
               f"(under {100 * HOLD_AREA_BELOW:.0f}%)")


def read_block(judge, label, path, design):
    if not os.path.isfile(path):
        judge.item(f"{label}/database", False, f"{path} does not exist")
        return None
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None or block.getName() != design:
        judge.item(f"{label}/database", False, f"{path} holds {block.getName() if block else 'no design'}, not {design}")
        return None
    return block


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--partition", help="database of csi_partition")
    parser.add_argument("--top", help="database of csi_tracker")
    arguments = parser.parse_args()
    if not (arguments.partition or arguments.top):
        parser.error("give --partition, --top or both")

    if odb is None:
        os.execvp("openroad", ["openroad", "-python", "-exit", "-no_init", os.path.abspath(__file__), *sys.argv[1:]])

    judge = Judge()
    levels = {}
    for label, path, design in (("partition", arguments.partition, "csi_partition"), ("top", arguments.top, "csi_tracker")):
        if path:
            block = read_block(judge, label, path, design)
            if block is not None:
                levels[label] = tally(block)
                judge_tally(judge, label, levels[label])

    # The whole tracker counts each partition four times.
    if arguments.partition and arguments.top and len(levels) == 2:
        whole = Tally()
        whole.add(levels["partition"], PARTITION_COPIES)
        whole.add(levels["top"])
        judge_tally(judge, "tracker", whole)

    print(f"{judge.passed} passed, {judge.failed} failed")
    sys.stdout.flush()
    os._exit(1 if judge.failed or not judge.passed else 0)


if __name__ == "__main__":
    main()
