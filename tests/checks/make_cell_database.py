#!/usr/bin/env python3
"""Writes a small partition database with a chosen Vt mix and hold buffers, for the cell check.

Run under 'openroad -python': make_cell_database.py OUT.odb VARIANT
VARIANT is good (10% SLVT, hold buffers at 3% of the area), slvt (40% SLVT), hold (hold buffers at 12% of the area),
delay_cells (HB delay cells under other names at 12%) or no_vt (one cell whose name has no Vt suffix).
"""

import os
import sys

import odb

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
CELLS = 1000


def main(out, variant):
    database = odb.dbDatabase.create()
    odb.read_lef(database, f"{PLATFORM}/asap7_tech_1x_201209.lef")
    for vt in ("L", "R", "SL"):
        odb.read_lef(database, f"{PLATFORM}/asap7sc7p5t_28_{vt}_1x_220121a.lef")
    odb.read_lef(database, f"{PLATFORM}/fakeram_256x64.lef")
    tech = database.getTech()
    chip = odb.dbChip_create(database, tech)
    block = odb.dbBlock_create(chip, "csi_partition")
    dbu = block.getDbUnitsPerMicron()
    block.setDieArea(odb.Rect(0, 0, 100 * dbu, 100 * dbu))

    def master(name):
        found = database.findMaster(name)
        assert found, name
        return found

    def area(name):
        cell = master(name)
        return cell.getWidth() * cell.getHeight() / dbu ** 2

    # Logic: NAND2 cells in the three flavours, plus taps and a memory that the count leaves out
    slvt_share = 0.40 if variant == "slvt" else 0.10
    slvt = int(CELLS * slvt_share)
    mix = ["SL"] * slvt + ["L"] * ((CELLS - slvt) // 3)
    mix += ["R"] * (CELLS - len(mix))
    for number, vt in enumerate(mix):
        odb.dbInst_create(block, master(f"NAND2x1_ASAP7_75t_{vt}"), f"u_logic/g{number}")
    for number in range(20):
        odb.dbInst_create(block, master("TAPCELL_ASAP7_75t_R"), f"TAP_{number}")
    odb.dbInst_create(block, master("fakeram_256x64"), "u_bank0.u_macro")

    # Hold buffers named as the repair step names them, or delay cells under any name
    logic_area = CELLS * area("NAND2x1_ASAP7_75t_R")
    share = 0.12 if variant in ("hold", "delay_cells") else 0.03
    buffer = "HB1xp67_ASAP7_75t_R" if variant == "delay_cells" else "BUFx2_ASAP7_75t_R"
    count = int(share * logic_area / ((1 - share) * area(buffer))) + 1
    for number in range(count):
        name = f"u_fix/delay{number}" if variant == "delay_cells" else f"hold{number + 1}"
        odb.dbInst_create(block, master(buffer), name)

    if variant == "no_vt":
        library = odb.dbLib_create(database, "odd", tech, "/")
        odd = odb.dbMaster_create(library, "NAND2x1_PLAIN")
        odd.setType("CORE")
        odd.setWidth(master("NAND2x1_ASAP7_75t_R").getWidth())
        odd.setHeight(master("NAND2x1_ASAP7_75t_R").getHeight())
        odd.setFrozen()
        odb.dbInst_create(block, odd, "u_logic/odd")

    odb.write_db(database, out)
    print(f"wrote {out}: {CELLS} logic cells, {count} {buffer}, variant {variant}")


if __name__ == "__main__":
    main(*sys.argv[1:3])
    sys.stdout.flush()
    os._exit(0)
