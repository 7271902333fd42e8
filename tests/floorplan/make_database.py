#!/usr/bin/env python3
"""Writes a small partition-like placed database for the floorplan check, good or with one planted fault.

Run under 'openroad -python': make_database.py OUT.odb VARIANT
VARIANT is good, sparse (a core far too large for its cells), facing (a bank turned so that its pins face the core's edge),
pins (a res_ pin on the west half of the south edge), keep_out (a cell against a
memory) or plain_flops (no scan flops).
"""

import os
import sys

import odb

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
SITE_UM = 0.054
ROW_UM = 0.270
MARGIN_UM = 1.08
GROWTH_AFTER_PLACEMENT = 1.10
UTILIZATION = 0.53


def main(out, variant):
    database = odb.dbDatabase.create()
    odb.read_lef(database, f"{PLATFORM}/asap7_tech_1x_201209.lef")
    for name in ("asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef"):
        odb.read_lef(database, f"{PLATFORM}/{name}")
    tech = database.getTech()
    chip = odb.dbChip_create(database, tech)
    block = odb.dbBlock_create(chip, "csi_partition")
    dbu = block.getDbUnitsPerMicron()

    def to_dbu(value):
        return int(round(value * dbu))

    def master(name):
        found = database.findMaster(name)
        assert found, name
        return found

    # Outline: a core of 1,300 sites by 300 rows, about 70 x 81 um
    sites, rows = 1300, 300
    core_width, core_height = sites * SITE_UM, rows * ROW_UM
    die_width, die_height = core_width + 2 * MARGIN_UM, core_height + 2 * MARGIN_UM
    block.setDieArea(odb.Rect(0, 0, to_dbu(die_width), to_dbu(die_height)))
    block.setCoreArea(odb.Rect(to_dbu(MARGIN_UM), to_dbu(MARGIN_UM), to_dbu(MARGIN_UM + core_width), to_dbu(MARGIN_UM + core_height)))
    site = next(site for lib in database.getLibs() for site in lib.getSites() if site.getName() == "asap7sc7p5t")
    for row in range(rows):
        odb.dbRow_create(block, f"ROW_{row}", site, to_dbu(MARGIN_UM), to_dbu(MARGIN_UM + row * ROW_UM),
                         "R0" if row % 2 == 0 else "MX", "HORIZONTAL", sites, to_dbu(SITE_UM))

    # Memories with their pins toward the core's centre
    ram, regfile = master("fakeram_256x64"), master("fakeregfile_128x64")
    ram_width = ram.getWidth() / dbu
    places = [
        ("u_ingest_ram.u_macro", regfile, MARGIN_UM, MARGIN_UM + core_height - regfile.getHeight() / dbu, "MY"),
        ("u_bank0.u_macro", ram, MARGIN_UM, MARGIN_UM, "MY"),
        ("u_bank1.u_macro", ram, MARGIN_UM + core_width - ram_width, MARGIN_UM, "R0"),
    ]
    if variant == "facing":
        places[2] = places[2][:4] + ("MY",)
    memories = []
    for name, which, x, y, orient in places:
        inst = odb.dbInst_create(block, which, name)
        inst.setOrient(orient)
        inst.setLocation(to_dbu(x), to_dbu(y))
        inst.setPlacementStatus("FIRM")
        memories.append(inst)
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in memories) / dbu / dbu

    # Flops filling the rows outside the memories, enough for the target utilization at the planned growth
    flop = master("DFFHQNx1_ASAP7_75t_R" if variant == "plain_flops" else "SDFHx1_ASAP7_75t_R")
    flop_area = flop.getWidth() * flop.getHeight() / dbu / dbu
    count = int((UTILIZATION * core_width * core_height - macro_area) / GROWTH_AFTER_PLACEMENT / flop_area)
    if variant == "sparse":
        count //= 2
    boxes = [inst.getBBox() for inst in memories]
    keep_out = to_dbu(2.0)
    placed, row, x = 0, 0, to_dbu(MARGIN_UM)
    while placed < count and row < rows:
        y = to_dbu(MARGIN_UM + row * ROW_UM)
        right = x + flop.getWidth()
        if right > to_dbu(MARGIN_UM + core_width):
            row, x = row + 1, to_dbu(MARGIN_UM)
            continue
        if any(right > box.xMin() - keep_out and x < box.xMax() + keep_out and y + flop.getHeight() > box.yMin() - keep_out
               and y < box.yMax() + keep_out for box in boxes):
            x += to_dbu(SITE_UM)
            continue
        inst = odb.dbInst_create(block, flop, f"flop_{placed}")
        inst.setOrient("R0" if row % 2 == 0 else "MX")
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        placed += 1
        x = right + to_dbu(SITE_UM)
    if variant == "keep_out":
        bank = memories[1].getBBox()
        inst = odb.dbInst_create(block, master("BUFx2_ASAP7_75t_R"), "intruder")
        inst.setLocation(bank.xMax(), to_dbu(MARGIN_UM + 10 * ROW_UM))
        inst.setPlacementStatus("PLACED")

    # Pins: ingest north, clk at the south middle, res_ on the east half, the rest on the west half
    layer = tech.findLayer("M5")
    middle = die_width / 2
    pins = [("clk", middle, "south"), ("ingest_valid", 5.0, "north"), ("ingest_data[0]", 6.0, "north"),
            ("res_valid", middle + 5.0, "south"), ("res_data[0]", middle + 6.0, "south"),
            ("rst_n", middle - 5.0, "south"), ("scan_in[0]", middle - 6.0, "south"), ("scan_out[0]", middle - 7.0, "south")]
    if variant == "pins":
        pins[4] = ("res_data[0]", middle - 8.0, "south")
    for name, x, side in pins:
        net = odb.dbNet_create(block, name)
        term = odb.dbBTerm_create(net, name)
        term.setIoType("OUTPUT" if name.startswith(("res_", "scan_out")) else "INPUT")
        pin = odb.dbBPin_create(term)
        y = 0.0 if side == "south" else die_height - 0.192
        odb.dbBox_create(pin, layer, to_dbu(x - 0.012), to_dbu(y), to_dbu(x + 0.012), to_dbu(y + 0.192))
        pin.setPlacementStatus("PLACED")

    odb.write_db(database, out)
    print(f"wrote {out}: {placed} flops, variant {variant}")


if __name__ == "__main__":
    main(*sys.argv[1:3])
    sys.stdout.flush()
    os._exit(0)
