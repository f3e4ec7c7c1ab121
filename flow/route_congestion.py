"""Draws the global-routing congestion of a database as a small PNG, with the macros in grey.

Usage: python3 flow/route_congestion.py 5_1_grt.odb congestion.png [WIDTH]
"""
import csv
import os
import struct
import subprocess
import sys
import tempfile
import zlib
from pathlib import Path

import numpy

# usage over capacity of each gcell, all layers, in steps
LEVELS = [
    (50, (225, 240, 225)),
    (70, (150, 210, 150)),
    (85, (250, 220, 90)),
    (100, (245, 140, 50)),
    (1e9, (210, 30, 30)),
]
MACRO = (60, 60, 60)
BLOCKED = (170, 170, 170)

# The heat map is filled only in a GUI session, so OpenROAD runs with an offscreen display.
# The routes are not kept in the database, so global routing runs again.
SESSION = """
read_db {database}
global_route -allow_congestion
gui::dump_heatmap Routing {table}
set out [open {boxes} w]
set block [ord::get_db_block]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
foreach instance [$block getInsts] {{
  if {{[[$instance getMaster] isBlock]}} {{
    set box [$instance getBBox]
    puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }}
}}
close $out
exit
"""


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


database, picture = Path(sys.argv[1]).resolve(), sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000
with tempfile.TemporaryDirectory() as folder:
    table, boxes, script = (Path(folder) / name for name in ("heatmap.csv", "boxes.txt", "session.tcl"))
    script.write_text(SESSION.format(database=database, table=table, boxes=boxes))
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-gui", str(script)],
                         env=environment, capture_output=True, text=True)
    if run.returncode != 0 or not table.exists() or not boxes.exists():
        sys.exit(f"route_congestion: FAIL, the OpenROAD session gave no heat map\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    gcells = list(csv.reader(table.open()))[1:]
    records = [line.split() for line in boxes.read_text().splitlines()]

die = next(record for record in records if record[0] == "die")
x_min, y_min, x_max, y_max, micron = (float(value) for value in die[1:])
scale = width / ((x_max - x_min) / micron)
height = int((y_max - y_min) / micron * scale) + 1
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
if not gcells:
    sys.exit("route_congestion: FAIL, the heat map is empty")


def pixels(x0, y0, x1, y1):
    c0, r0 = int(x0 * scale), int(y0 * scale)
    return slice(max(height - max(int(y1 * scale), r0 + 1), 0), height - r0), slice(c0, max(int(x1 * scale), c0 + 1))


worst = 0.0
for x0, y0, x1, y1, value in gcells:
    worst = max(worst, float(value))
    rows, columns = pixels(float(x0), float(y0), float(x1), float(y1))
    image[rows, columns] = next(rgb for limit, rgb in LEVELS if float(value) < limit)

for record in records:
    if record[0] != "macro":
        continue
    x0, y0, x1, y1 = ((float(value) - origin) / micron for value, origin in zip(record[1:], (x_min, y_min, x_min, y_min)))
    rows, columns = pixels(x0, y0, x1, y1)
    image[rows, columns] = BLOCKED
    for edge in ((x0, y0, x0 + 2 / scale, y1), (x1 - 2 / scale, y0, x1, y1), (x0, y0, x1, y0 + 2 / scale), (x0, y1 - 2 / scale, x1, y1)):
        rows, columns = pixels(*edge)
        image[rows, columns] = MACRO

write_png(picture, image)
print(f"route_congestion: wrote {picture}, {width} x {height} pixels, {len(gcells)} gcells, worst {worst:.1f}%")
