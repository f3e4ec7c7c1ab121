"""Draws a small PNG of a placed or routed database, each unit in its own colour.

Usage: openroad -python scripts/layout_picture.py DATABASE.odb PICTURE.png [WIDTH]
"""
import struct
import sys
import zlib

import numpy
import odb

UNITS = [
    ("u_band", (200, 60, 60)),
    ("u_issue", (230, 140, 40)),
    ("u_rop", (240, 200, 40)),
    ("u_drain", (150, 90, 200)),
    ("u_pattern", (40, 160, 80)),
    ("u_halftone", (60, 190, 190)),
    ("u_span", (90, 120, 230)),
    ("g_stepper", (30, 60, 160)),
    ("u_cmd_in", (230, 90, 170)),
    ("u_reg", (120, 80, 40)),
]
OTHER = (150, 150, 150)
MACRO = (60, 60, 60)
CLOCK = (0, 0, 0)


def colour(instance):
    name = instance.getName()
    if name.startswith(("clkbuf", "clkload", "clknet")) or "clk" in instance.getMaster().getName():
        return CLOCK
    for prefix, rgb in UNITS:
        if name.startswith(prefix):
            return rgb
    return OTHER


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000
scale = width / die.dx()
height = int(die.dy() * scale) + 1
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

# macros first, cells on top
instances = sorted(block.getInsts(), key=lambda inst: not inst.getMaster().isBlock())
for instance in instances:
    master = instance.getMaster()
    if master.isFiller() or not instance.isPlaced():
        continue
    box = instance.getBBox()
    x0, x1 = int((box.xMin() - die.xMin()) * scale), max(int((box.xMax() - die.xMin()) * scale), int((box.xMin() - die.xMin()) * scale) + 1)
    y0, y1 = int((box.yMin() - die.yMin()) * scale), max(int((box.yMax() - die.yMin()) * scale), int((box.yMin() - die.yMin()) * scale) + 1)
    rgb = MACRO if master.isBlock() else colour(instance)
    image[height - y1:height - y0, x0:x1] = rgb
    if master.isBlock():
        image[height - y1:height - y0, x0:x1] = (110, 110, 110)
        image[height - y1, x0:x1] = MACRO
        image[height - y0 - 1, x0:x1] = MACRO
        image[height - y1:height - y0, x0] = MACRO
        image[height - y1:height - y0, x1 - 1] = MACRO

write_png(sys.argv[2], image)
print(f"wrote {sys.argv[2]}, {width} x {height} pixels, from {sys.argv[1]}")
