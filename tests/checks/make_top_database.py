#!/usr/bin/env python3
"""Writes a small top-level database with four placed partitions for the channel check, good or with one planted fault.

Run under 'openroad -python': make_top_database.py OUT.odb VARIANT
VARIANT is good, wide (a 14 um channel), bare_centre (no memory between u_part1 and u_part2),
three (u_part3 missing) or overlap (u_part1 over u_part0).
"""

import os
import sys

import odb

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
PARTITION_UM = (126.0, 96.0)
WEST_UM = 18.0
CHANNEL_UM = 4.0
CENTRE_UM = 60.0
SOUTH_UM = 15.0


def main(out, variant):
    database = odb.dbDatabase.create()
    odb.read_lef(database, f"{PLATFORM}/asap7_tech_1x_201209.lef")
    odb.read_lef(database, f"{PLATFORM}/fakeram_256x64.lef")
    tech = database.getTech()
    dbu = tech.getDbUnitsPerMicron()

    def to_dbu(value):
        return int(round(value * dbu))

    # Abstract of the partition
    library = odb.dbLib_create(database, "partition", tech, "/")
    partition = odb.dbMaster_create(library, "csi_partition")
    partition.setType("BLOCK")
    partition.setWidth(to_dbu(PARTITION_UM[0]))
    partition.setHeight(to_dbu(PARTITION_UM[1]))
    partition.setFrozen()

    chip = odb.dbChip_create(database, tech)
    block = odb.dbBlock_create(chip, "csi_tracker")
    channel = 14.0 if variant == "wide" else CHANNEL_UM
    xs = [WEST_UM, WEST_UM + PARTITION_UM[0] + CHANNEL_UM]
    xs.append(xs[1] + PARTITION_UM[0] + CENTRE_UM)
    xs.append(xs[2] + PARTITION_UM[0] + channel)
    if variant == "overlap":
        xs[1] -= 6.0
    width = xs[3] + PARTITION_UM[0] + 2.0
    block.setDieArea(odb.Rect(0, 0, to_dbu(width), to_dbu(SOUTH_UM + PARTITION_UM[1] + 3.0)))

    for number, x in enumerate(xs):
        if variant == "three" and number == 3:
            continue
        inst = odb.dbInst_create(block, partition, f"u_part{number}")
        inst.setOrient("R0" if number < 2 else "MY")
        inst.setLocation(to_dbu(x), to_dbu(SOUTH_UM))
        inst.setPlacementStatus("FIRM")

    # Metric memories stacked in the centre column
    if variant != "bare_centre":
        ram = database.findMaster("fakeram_256x64")
        centre = xs[1] + PARTITION_UM[0] + (CENTRE_UM - ram.getWidth() / dbu) / 2
        for number in range(2):
            inst = odb.dbInst_create(block, ram, f"u_pmi.u_metric{number}.u_macro")
            inst.setLocation(to_dbu(centre), to_dbu(SOUTH_UM + 5.0 + number * 45.0))
            inst.setPlacementStatus("FIRM")

    odb.write_db(database, out)
    print(f"wrote {out}, variant {variant}")


if __name__ == "__main__":
    main(*sys.argv[1:3])
    sys.stdout.flush()
    os._exit(0)
