# Layout picture of one level, with its standard cells coloured by unit and a key
#   openroad -python -exit flow/layout_picture.py DATABASE PNG [WIDTH] [--no-clock-tree]
import argparse
import os
import re
import struct
import sys
import zlib

import klayout.db as kdb
import numpy
import odb

# Units of each level. A unit is matched on the instance name ahead of the
# first hierarchy divider, with the escapes removed. Clock tree cells and
# cells without a hierarchical name are drawn as their own two entries.
LEVELS = {
    "csi_tracker": {
        "units": [
            ("PMI search (u_pmi)", (245, 130, 32), [r"u_pmi"]),
            ("AXI registers (u_axi_regs)", (31, 100, 200), [r"u_axi_regs"]),
            ("TAP (u_tap)", (0, 170, 190), [r"u_tap"]),
            ("BIST controller (u_bist_ctrl)", (140, 80, 200), [r"u_bist_ctrl"]),
            ("Reset synchronizers (u_aclk_reset, u_clk_reset)", (230, 20, 20), [r"u_aclk_reset", r"u_clk_reset"]),
            ("Metric memory BIST (u_metric_bist)", (230, 90, 180), [r"u_metric_bist"]),
            ("Report slice (u_report_slice)", (175, 175, 0), [r"u_report_slice"]),
            ("Ingest slices (g_carrier[0-3].u_ingest_slice)", (40, 160, 60), [r"g_carrier\[\d\]\.u_ingest_slice"]),
            ("Ingest port checks (g_carrier[0-3].u_ingest_check)", (120, 200, 40), [r"g_carrier\[\d\]\.u_ingest_check"]),
            ("Result slices (g_carrier[0-3].u_result_slice)", (150, 90, 60), [r"g_carrier\[\d\]\.u_result_slice"]),
        ],
        "blocks": [
            ("Partition (csi_partition)", (222, 226, 234), r"csi_partition"),
            ("Memory", (40, 60, 120), r"fake.*"),
        ],
        "rest": "Top-level glue and buffers (hold, repair, port, scan)",
    },
    "csi_partition": {
        "units": [
            ("Orthonormalizer (u_ortho)", (245, 130, 32), [r"u_ortho"]),
            ("Update array (u_update)", (31, 100, 200), [r"u_update"]),
            ("Ingest (u_ingest)", (40, 160, 60), [r"u_ingest"]),
            ("Subspace store (u_store)", (0, 170, 190), [r"u_store"]),
            ("Sequencer (u_ctrl)", (175, 175, 0), [r"u_ctrl"]),
            ("Memory BIST engine (u_bist)", (140, 80, 200), [r"u_bist"]),
        ],
        "blocks": [
            ("Memory", (40, 60, 120), r"fake.*"),
        ],
        "rest": "Partition-level glue and buffers (hold, repair, port, scan)",
    },
}
clock_entry = ("Clock tree buffers and loads", (20, 20, 20))
clock_cell = re.compile(r"(clkbuf_|clkload\d|delaybuf_)")
divider = re.compile(r"(?<!\\)/")
physical_types = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL")

parser = argparse.ArgumentParser(prog="layout_picture.py")
parser.add_argument("database")
parser.add_argument("picture")
parser.add_argument("width", nargs="?", type=int, default=1600)
parser.add_argument("--no-clock-tree", action="store_true", help="database from before clock tree synthesis")
arguments = parser.parse_args()
width = arguments.width
if not os.path.isfile(arguments.database):
    sys.exit(f"layout_picture: no database {arguments.database}")

database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
design = block.getName()
if design not in LEVELS:
    sys.exit(f"layout_picture: no unit colours for design {design}")
level = LEVELS[design]
rest_entry = (level["rest"], (150, 150, 150))
units = level["units"] + ([] if arguments.no_clock_tree else [clock_entry]) + [rest_entry]

# Sort instances into units and blocks
unit_boxes = {label: [] for label, *_ in units}
block_boxes = {label: [] for label, *_ in level["blocks"]}
unknown = {}
for instance in block.getInsts():
    master = instance.getMaster()
    bbox = instance.getBBox()
    box = (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())
    name = instance.getName()
    if master.isBlock():
        label = next((label for label, _, pattern in level["blocks"] if re.fullmatch(pattern, master.getName())), None)
        if label is None:
            unknown.setdefault(f"block master {master.getName()} has no colour", name)
        else:
            block_boxes[label].append((name, box))
        continue
    if master.getType() in physical_types or master.isFiller():
        continue
    parts = divider.split(name)
    if clock_cell.match(parts[-1]):
        if arguments.no_clock_tree:
            unknown.setdefault("clock tree cell given --no-clock-tree", name)
        else:
            unit_boxes[clock_entry[0]].append(box)
        continue
    if len(parts) == 1:
        unit_boxes[rest_entry[0]].append(box)
        continue
    head = parts[0].replace("\\", "")
    label = next((label for label, _, patterns in level["units"] if any(re.fullmatch(p, head) for p in patterns)), None)
    if label is None:
        unknown.setdefault(f"unit {head} has no colour", name)
    else:
        unit_boxes[label].append(box)

# Every unit in the key must have cells, and every cell a unit
problems = [f"{what} ({example})" for what, example in unknown.items()]
problems += [f"no cells found for '{label}'" for label, boxes in unit_boxes.items() if not boxes]
problems += [f"no block found for '{label}'" for label, boxes in block_boxes.items() if not boxes]
if problems:
    for problem in problems:
        print(f"layout_picture: {design}: {problem}", file=sys.stderr)
    sys.exit(1)

# Canvas: the die on top, the key under it
die_rect = block.getDieArea()
die = (die_rect.xMin(), die_rect.yMin(), die_rect.xMax(), die_rect.yMax())
scale = width / (die[2] - die[0])
die_height = max(1, int((die[3] - die[1]) * scale))

font = kdb.TextGenerator.default_generator()
text_size = 13
swatch = 14
padding = 10


def text_region(text, size, vertical=False):
    # KLayout's standard font has capitals only. Its text comes in 1 nm units
    # on a line 800 nm high, so a pixel of a line of the given size is
    # 800 / size units.
    region = font.text(text.upper(), 0.001, 1.0)
    if vertical:
        region = region.transformed(kdb.Trans.R90)
    return region, round(800 / size)


def text_extent(text, size, vertical=False):
    region, pitch = text_region(text, size, vertical)
    bbox = region.bbox()
    return bbox.width() // pitch + 2, bbox.height() // pitch + 2


entries = [(label, colour, "cells", len(unit_boxes[label])) for label, colour, *_ in units]
entries += [(label, colour, "block", len(block_boxes[label])) for label, colour, _ in level["blocks"]]
entry_texts = []
for label, colour, kind, count in entries:
    noun = "cells" if kind == "cells" else ("instances" if count > 1 else "instance")
    entry_texts.append(f"{label}  {count:,} {noun}")

# Key columns: as many as fit, filled top to bottom, each as wide as its longest entry
entry_widths = [text_extent(text, text_size)[0] + swatch + 3 * padding for text in entry_texts]
for columns in range(len(entries), 0, -1):
    rows = -(-len(entries) // columns)
    column_widths = [max(entry_widths[index:index + rows]) for index in range(0, len(entries), rows)]
    if sum(column_widths) + padding <= width or columns == 1:
        break
column_x = [padding + sum(column_widths[:index]) for index in range(len(column_widths))]
line_height = swatch + 8
key_height = 2 * padding + rows * line_height
height = die_height + key_height
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def pixel_box(box):
    x0 = int((box[0] - die[0]) * scale)
    x1 = min(width, max(x0 + 1, int((box[2] - die[0]) * scale)))
    y0 = int((die[3] - box[3]) * scale)
    y1 = min(die_height, max(y0 + 1, int((die[3] - box[1]) * scale)))
    return x0, x1, y0, y1


def fill(pixels, colour):
    x0, x1, y0, y1 = pixels
    image[y0:y1, x0:x1] = colour


def frame(pixels, colour):
    x0, x1, y0, y1 = pixels
    image[y0:y1, x0] = colour
    image[y0:y1, x1 - 1] = colour
    image[y0, x0:x1] = colour
    image[y1 - 1, x0:x1] = colour


def write(text, x, y, size, colour, vertical=False):
    region, pitch = text_region(text, size, vertical)
    bbox = region.bbox()
    text_width, text_height = text_extent(text, size, vertical)
    origin = kdb.Point(bbox.left - pitch, bbox.bottom - pitch)
    coverage = numpy.array(region.rasterize(origin, kdb.Vector(pitch, pitch), text_width, text_height), dtype=float)
    alpha = numpy.clip(coverage[::-1] / (pitch * pitch), 0.0, 1.0)[:, :, None]
    x1, y1 = min(width, x + text_width), min(height, y + text_height)
    alpha = alpha[:y1 - y, :x1 - x]
    area = image[y:y1, x:x1].astype(float)
    image[y:y1, x:x1] = (area * (1 - alpha) + numpy.array(colour) * alpha).astype(numpy.uint8)


def label_block(text, pixels, colour, size):
    # Horizontal where it fits, else along a tall block, shrinking down to 8 px
    x0, x1, y0, y1 = pixels
    for size in range(size, 7, -1):
        for vertical in (False, True):
            text_width, text_height = text_extent(text, size, vertical)
            if text_width <= x1 - x0 - 4 and text_height <= y1 - y0 - 4:
                write(text, (x0 + x1 - text_width) // 2, (y0 + y1 - text_height) // 2, size, colour, vertical)
                return
    sys.exit(f"layout_picture: {design}: no room for the label {text}")


# Blocks, then the other top-level cells, the units, and the clock tree on top
edge = (30, 30, 30)
for label, colour, _ in level["blocks"]:
    for name, box in block_boxes[label]:
        fill(pixel_box(box), colour)
        frame(pixel_box(box), edge)
for label, colour, *_ in [rest_entry] + units[:-1]:
    # Clock tree cells are drawn at least 2 px and units of a few cells 3 px
    # wide, so that they still show on the long strip of the top
    marker = 2 if label == clock_entry[0] else 3 if len(unit_boxes[label]) < 100 else 1
    for box in unit_boxes[label]:
        x0, x1, y0, y1 = pixel_box(box)
        if x1 - x0 < marker or y1 - y0 < marker:
            x0, y0 = max(0, (x0 + x1 - marker) // 2), max(0, (y0 + y1 - marker) // 2)
            x1, y1 = min(width, x0 + marker), min(die_height, y0 + marker)
        fill((x0, x1, y0, y1), colour)
frame((0, width, 0, die_height), edge)

for label, colour, _ in level["blocks"]:
    ink = (255, 255, 255) if sum(colour) < 384 else (40, 40, 40)
    for name, box in block_boxes[label]:
        instance_name = divider.split(name)[-1].replace("\\", "").removesuffix(".u_macro")
        label_block(instance_name, pixel_box(box), ink, 18)

# Key
for index, (text, (_, colour, *_)) in enumerate(zip(entry_texts, entries)):
    x = column_x[index // rows]
    y = die_height + padding + (index % rows) * line_height
    fill((x, x + swatch, y, y + swatch), colour)
    frame((x, x + swatch, y, y + swatch), edge)
    write(text, x + swatch + padding, y + (swatch - text_extent(text, text_size)[1]) // 2 + 1, text_size, (20, 20, 20))

# PNG
rows_data = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(arguments.picture, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in ((b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
                       (b"IDAT", zlib.compress(rows_data, 9)),
                       (b"IEND", b"")):
        out.write(struct.pack(">I", len(data)) + kind + data)
        out.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

for text in entry_texts:
    print(text)
