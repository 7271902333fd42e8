#!/usr/bin/env python3
"""Holds a placed database and the flow's settings to the floorplan and scan targets of its level.

Run as: scripts/check_floorplan.py --level partition --settings FILE build/csi_partition/place.odb
It re-runs itself under 'openroad -python' when the odb module is not at hand.
"""

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    odb = None

# Targets of each level
LEVELS = {
    "partition": {
        "utilization": 0.53,
        "top_layer": "M6",
        "chains": 8,
        "scan_share": 0.95,
        "north": [r"ingest_\w+"],
        "west": [],
        "east_half": [r"res_\w+"],
        "south": [r"\w+"],
    },
    "top": {
        "utilization": None,
        "top_layer": "M7",
        "chains": 32,
        "scan_share": 0.90,
        "north": [r"ingest\d_\w+"],
        "west": [r"s_axi_\w+", r"aclk", r"aresetn", r"tck", r"tms", r"tdi", r"tdo", r"trst_n", r"scan_\w+", r"test_mode"],
        "east_half": [],
        "south": [r"report_\w+", r"clk", r"rst_n"],
    },
}

UTILIZATION_TOLERANCE = 0.03     # of the core, either way
GROWTH_AFTER_PLACEMENT = 1.10    # cell area that the tree, repair and hold buffers still add
CLOCK_PIN_TOLERANCE_UM = 2.0     # clk from the middle of the south edge
KEEP_OUT_UM = 1.0                # free band around every memory, taps aside
EDGE_TOLERANCE_UM = 0.5          # a pin this close to an edge lies on it
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF|SDF)")
WELL_TAP = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_settings(path):
    """NAME = value lines of a make file or NAME value lines of a Tcl file, as strings."""
    found = {}
    with open(path) as file:
        for line in file:
            line = line.split("#", 1)[0].strip()
            match = re.match(r"(?:export\s+)?(\w+)\s*[:?+]?=\s*(.*)$", line) or re.match(r"set\s+(?:::env\()?(\w+)\)?\s+(.*)$", line)
            if match:
                found[match[1]] = match[2].strip().strip('"{}')
    return found


class Judge:
    """Counts items. A failed item that a row of the open-item list names stays open and fails nothing."""

    def __init__(self, open_rows):
        self.open_rows = open_rows
        self.used = set()
        self.failed = self.passed = self.open = 0

    def item(self, name, good, text):
        row = next((key for key in self.open_rows if re.fullmatch(re.escape(key).replace(r"\*", ".*"), f"check_floorplan/{name}")), None)
        if good:
            self.passed += 1
        elif row:
            self.used.add(row)
            self.open += 1
        else:
            self.failed += 1
        print(f"{'pass' if good else 'open' if row else 'FAIL'} {name}: {text}" + (f" [open: {self.open_rows[row]}]" if row and not good else ""))

    def unused_rows(self):
        for row in sorted(set(self.open_rows) - self.used):
            print(f"FAIL {row}: nothing fails under this open row, so it must be removed")
            self.failed += 1


def read_open_rows(path):
    """{key: reason} of the rows for this script in the open-item list."""
    rows = {}
    if path and os.path.isfile(path):
        for line in open(path):
            words = line.split(None, 1)
            if words and words[0].startswith("check_floorplan/"):
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def side_of(block, box):
    """The die edge that a pin box lies on, or None."""
    die = block.getDieArea()
    tolerance = EDGE_TOLERANCE_UM * block.getDbUnitsPerMicron()
    if box.yMax() >= die.yMax() - tolerance:
        return "north"
    if box.yMin() <= die.yMin() + tolerance:
        return "south"
    if box.xMin() <= die.xMin() + tolerance:
        return "west"
    if box.xMax() >= die.xMax() - tolerance:
        return "east"
    return None


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match[1]) if match else None


def core_of(block):
    core = block.getCoreArea()
    return core if core.dx() > 0 else block.computeCoreArea().getEnclosingRect()


def check_utilization(judge, block, target, settings, final):
    core = core_of(block)
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
        elif not master.getName().startswith(("FILLER", "DECAP")):
            cells += area
    growth = 1.0 if final else GROWTH_AFTER_PLACEMENT
    planned = float(settings.get("UTILIZATION", "nan"))
    judge.item("utilization/setting", abs(planned - target) < 1e-3, f"UTILIZATION is {settings.get('UTILIZATION')}, the target {target:.2f}")
    grown = (cells * growth + macros) / core_area
    judge.item("utilization/placed", abs(grown - target) <= UTILIZATION_TOLERANCE,
               f"{100 * (cells + macros) / core_area:.1f}% of {core_area:.0f} um2 as placed, {100 * grown:.1f}% with cells at {growth:g} "
               f"times their {cells:.0f} um2 beside {macros:.0f} um2 of memories (target {100 * target:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f})")


def check_memories(judge, block):
    memories = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getMaster().getName().startswith("fake")]
    judge.item("memories/present", bool(memories), f"{len(memories)} memories placed")
    core = core_of(block)
    core_x, core_y = (core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2
    keep_out = int(KEEP_OUT_UM * block.getDbUnitsPerMicron())
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not WELL_TAP.match(inst.getMaster().getName())]
    for memory in memories:
        name, box = memory.getName(), memory.getBBox()
        judge.item(f"memories/{name}/placed", memory.isPlaced() and memory.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                   f"status {memory.getPlacementStatus()}, orientation {memory.getOrient()}")

        # Pins face the logic: their mean lies on the side of the memory that looks at the core's centre.
        pins = [term.getBBox() for term in memory.getITerms() if term.getSigType() not in ("POWER", "GROUND") and term.getMTerm().getMPins()]
        if not pins:
            judge.item(f"memories/{name}/pins", False, "no signal pin with a shape")
            continue
        pin_x = sum((pin.xMin() + pin.xMax()) / 2 for pin in pins) / len(pins) - (box.xMin() + box.xMax()) / 2
        pin_y = sum((pin.yMin() + pin.yMax()) / 2 for pin in pins) / len(pins) - (box.yMin() + box.yMax()) / 2
        logic_x, logic_y = core_x - (box.xMin() + box.xMax()) / 2, core_y - (box.yMin() + box.yMax()) / 2
        facing = pin_x * logic_x + pin_y * logic_y > 0
        judge.item(f"memories/{name}/facing", facing, "pins face the core's centre" if facing else f"pins face away from the logic in {memory.getOrient()}")

        # Keep-out: no logic cell within the band around the memory
        band = (box.xMin() - keep_out, box.yMin() - keep_out, box.xMax() + keep_out, box.yMax() + keep_out)
        intruders = [cell.getName() for cell in cells if cell.isPlaced() and cell.getBBox().xMax() > band[0] and cell.getBBox().xMin() < band[2]
                     and cell.getBBox().yMax() > band[1] and cell.getBBox().yMin() < band[3]]
        halo = memory.getHalo()
        judge.item(f"memories/{name}/keep_out", not intruders,
                   f"{len(intruders)} cells within {KEEP_OUT_UM:g} um ({', '.join(intruders[:3])})" if intruders
                   else f"no cell within {KEEP_OUT_UM:g} um" + (", halo set" if halo else ""))


def check_partitions(judge, block):
    """At the top, u_part0 and u_part1 stand as drawn and u_part2 and u_part3 mirrored, so every res_ edge looks at the centre."""
    for number in range(4):
        inst = block.findInst(f"u_part{number}")
        wanted = "R0" if number < 2 else "MY"
        judge.item(f"partitions/u_part{number}", inst is not None and inst.getOrient() == wanted,
                   f"orientation {inst.getOrient()}, wanted {wanted}" if inst else "not in the database")


def check_pins(judge, block, rules, top_layer):
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    misplaced, high, missing = [], [], []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        base = re.sub(r"\[\d+\]$", "", name)
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if not boxes:
            missing.append(name)
            continue
        box = boxes[0]
        for shape in boxes:
            if (layer_number(shape.getTechLayer().getName()) or 99) > layer_number(top_layer):
                high.append(f"{name} on {shape.getTechLayer().getName()}")
        side = side_of(block, box)
        if any(re.fullmatch(pattern, base) for pattern in rules["north"]):
            wanted = "north"
        elif any(re.fullmatch(pattern, base) for pattern in rules["west"]):
            wanted = "west"
        else:
            wanted = "south"
        centre = (box.xMin() + box.xMax()) / 2
        if side != wanted:
            misplaced.append(f"{name} on {side or 'no'} edge, wanted {wanted}")
        elif any(re.fullmatch(pattern, base) for pattern in rules["east_half"]) and centre < middle:
            misplaced.append(f"{name} on the west half of the south edge")
        if name == "clk":
            offset = microns(block, abs(centre - middle))
            judge.item("pins/clk", side == "south" and offset <= CLOCK_PIN_TOLERANCE_UM,
                       f"on the {side} edge, {offset:.2f} um from its middle (at most {CLOCK_PIN_TOLERANCE_UM:g})")
    judge.item("pins/placed", not missing, f"{len(missing)} pins have no shape ({', '.join(missing[:3])})" if missing else "every pin has a shape")
    judge.item("pins/sides", not misplaced, "; ".join(misplaced[:4]) + (f" and {len(misplaced) - 4} more" if len(misplaced) > 4 else "")
               if misplaced else "every pin on its edge")
    judge.item("pins/layers", not high, ", ".join(high[:4]) if high else f"every pin on {top_layer} or below")


def check_layers(judge, settings, top_layer, design):
    stated = settings.get(f"MAX_ROUTING_LAYER_{design}", settings.get("MAX_ROUTING_LAYER"))
    judge.item("layers/setting", stated == top_layer, f"MAX_ROUTING_LAYER is {stated}, the level's top layer {top_layer}")
    lowest = settings.get(f"MIN_ROUTING_LAYER_{design}", settings.get("MIN_ROUTING_LAYER"))
    judge.item("layers/lowest", lowest in ("M1", "M2"), f"MIN_ROUTING_LAYER is {lowest}")


def check_wires(judge, block, top_layer):
    high = set()
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder.begin(net.getWire())
        while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.JUNCTION):
                if (layer_number(decoder.getLayer().getName()) or 0) > layer_number(top_layer):
                    high.add(net.getName())
                    break
    judge.item("layers/wires", not high, f"{len(high)} nets routed above {top_layer}" if high else f"no signal wire above {top_layer}")


def check_scan(judge, block, rules, chains):
    flops = [inst for inst in block.getInsts() if PLAIN_FLOP.match(inst.getMaster().getName())]
    scan = [inst for inst in flops if SCAN_FLOP.match(inst.getMaster().getName())]
    share = len(scan) / len(flops) if flops else 0.0
    judge.item("scan/flops", bool(scan) and share >= rules["scan_share"],
               f"{len(scan)} of {len(flops)} flops are SDFH ({100 * share:.1f}%, at least {100 * rules['scan_share']:.0f}%)")

    # A chain is stitched once its scan_in port drives something.
    stitched = sum(1 for term in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", term.getName())
                   and term.getNet() is not None and len(term.getNet().getITerms()) > 0)
    if chains:
        judge.item("scan/chains", stitched == rules["chains"], f"{stitched} scan_in ports start a chain ({rules['chains']} wanted)")
    else:
        print(f"note: {stitched} scan_in ports start a chain; the chain count is judged with --stitched")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("database", help="placed .odb of the level")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--settings", required=True, help="the flow's settings of the level (NAME = value lines)")
    parser.add_argument("--stitched", action="store_true", help="the chains are stitched, so count them")
    parser.add_argument("--final", action="store_true", help="a routed database, whose cells will not grow any more")
    parser.add_argument("--pending", help="the open-item list, whose check_floorplan/ITEM rows keep a failed item open")
    arguments = parser.parse_args()

    if odb is None:
        os.execvp("openroad", ["openroad", "-python", "-exit", "-no_init", os.path.abspath(__file__), *sys.argv[1:]])

    judge = Judge(read_open_rows(arguments.pending))
    rules = LEVELS[arguments.level]
    if not os.path.isfile(arguments.database) or not os.path.isfile(arguments.settings):
        judge.item("inputs", False, f"{arguments.database} or {arguments.settings} is missing")
        return finish(judge)
    settings = read_settings(arguments.settings)
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        judge.item("inputs", False, f"{arguments.database} holds no design")
        return finish(judge)
    judge.item("inputs", block.getName() == f"csi_{'tracker' if arguments.level == 'top' else 'partition'}", f"design {block.getName()}")

    if rules["utilization"]:
        check_utilization(judge, block, rules["utilization"], settings, arguments.final)
    check_memories(judge, block)
    if arguments.level == "top":
        check_partitions(judge, block)
    check_pins(judge, block, rules, rules["top_layer"])
    check_layers(judge, settings, rules["top_layer"], block.getName())
    check_wires(judge, block, rules["top_layer"])
    check_scan(judge, block, rules, arguments.stitched)
    return finish(judge)


def finish(judge):
    judge.unused_rows()
    print(f"{judge.passed} passed, {judge.failed} failed" + (f", {judge.open} open" if judge.open else ""))
    sys.stdout.flush()
    os._exit(1 if judge.failed or not judge.passed else 0)


if __name__ == "__main__":
    main()
