# Draws a level's placement as a PNG: blocks and memories as outlined boxes,
# standard cells coloured by the unit they belong to.
#   openroad -python -exit flow/layout_picture.py DATABASE PNG [WIDTH]
import struct
import sys
import zlib

import numpy
import odb

database_path = sys.argv[1]
picture_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die_rect = block.getDieArea()
die = (die_rect.xMin(), die_rect.yMin(), die_rect.xMax(), die_rect.yMax())

scale = width / (die[2] - die[0])
height = max(1, int((die[3] - die[1]) * scale))
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

palette = [
    (230, 120, 40), (60, 140, 200), (90, 170, 90), (200, 80, 140),
    (150, 110, 200), (200, 180, 60), (80, 180, 180), (160, 160, 160),
]
block_fill = (225, 228, 235)
memory_fill = (40, 60, 120)
edge = (30, 30, 30)


def pixel_box(box):
    x0 = int((box[0] - die[0]) * scale)
    x1 = min(width, max(x0 + 1, int((box[2] - die[0]) * scale)))
    y0 = int((die[3] - box[3]) * scale)
    y1 = min(height, max(y0 + 1, int((die[3] - box[1]) * scale)))
    return x0, x1, y0, y1


def fill(box, colour):
    x0, x1, y0, y1 = pixel_box(box)
    image[y0:y1, x0:x1] = colour


def frame(box, colour):
    x0, x1, y0, y1 = pixel_box(box)
    image[y0:y1, x0] = colour
    image[y0:y1, x1 - 1] = colour
    image[y0, x0:x1] = colour
    image[y1 - 1, x0:x1] = colour


# Blocks and memories first, cells on top
units = {}
cells = []
for instance in block.getInsts():
    master = instance.getMaster()
    bbox = instance.getBBox()
    box = (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())
    if master.isBlock():
        if master.getName().startswith("fake"):
            fill(box, memory_fill)
        else:
            fill(box, block_fill)
        frame(box, edge)
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL") or master.isFiller():
        continue
    unit = instance.getName().split("/")[0].split(".")[0]
    if "/" not in instance.getName() and "." not in instance.getName():
        unit = "(top)"
    units.setdefault(unit, 0)
    units[unit] += 1
    cells.append((unit, box))

ranked = sorted(units, key=lambda name: -units[name])
colours = {name: palette[index] if index < len(palette) - 1 else palette[-1] for index, name in enumerate(ranked)}
for unit, box in cells:
    fill(box, colours[unit])
frame(die, edge)

# PNG
rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(picture_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in ((b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
                       (b"IDAT", zlib.compress(rows, 9)),
                       (b"IEND", b"")):
        out.write(struct.pack(">I", len(data)) + kind + data)
        out.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

for name in ranked:
    print(f"{name:32s} {units[name]:7d}  rgb{colours[name]}")
