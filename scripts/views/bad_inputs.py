#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

TRACK = 0.48


def bad_lef(good, bad):
    text = Path(good).read_text()

    # one pin a track off, one pin gone, a supply strap on Metal5 and an obstruction on TopMetal2
    moved = re.compile(r"(PIN cmd_data\[5\]\n.*?RECT\s+)([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", re.S)
    text, count = moved.subn(lambda m: m.group(1) + " ".join(
        f"{float(v) + (TRACK if i % 2 else 0):.3f}" for i, v in enumerate(m.groups()[1:])), text, count=1)
    gone = re.compile(r"  PIN vid_last\n.*?  END vid_last\n", re.S)
    text, removed = gone.subn("", text, count=1)
    text, strap = re.subn(r"(PIN VDD\n.*?)LAYER TopMetal1 ;", r"\1LAYER Metal5 ;", text, count=1, flags=re.S)
    text, obstruction = re.subn(r"(  OBS\n)", r"\1    LAYER TopMetal2 ;\n     RECT  100 100 200 200 ;\n", text, count=1)
    if (count, removed, strap, obstruction) != (1, 1, 1, 1):
        sys.exit(f"bad_inputs: FAIL, the LEF {good} did not take every change")
    Path(bad).write_text(text)
    print(f"bad_inputs: {bad} has cmd_data[5] one track up, no vid_last, VDD on Metal5 and TopMetal2 in OBS")


def buried_lef(good, bad):
    text = Path(good).read_text()

    # one pin 5 um inside the west edge, under the obstruction
    moved = re.compile(r"(PIN cmd_data\[5\]\n.*?RECT\s+)([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", re.S)
    text, count = moved.subn(lambda m: m.group(1) + " ".join(
        f"{float(v) + (0 if i % 2 else 5.0):.3f}" for i, v in enumerate(m.groups()[1:])), text, count=1)
    if count != 1:
        sys.exit(f"bad_inputs: FAIL, the LEF {good} has no cmd_data[5]")
    Path(bad).write_text(text)
    print(f"bad_inputs: {bad} has cmd_data[5] 5 um inside the west edge")


def bad_odb(good, bad):
    import odb
    db = odb.read_db(odb.dbDatabase.create(), str(good))
    block = db.getChip().getBlock()
    shift = round(TRACK * block.getDbUnitsPerMicron())

    # cmd_valid one track up
    bterm = block.findBTerm("cmd_valid")
    bpin = bterm.getBPins()[0]
    box = bpin.getBoxes()[0]
    layer, x0, y0, x1, y1 = box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()
    odb.dbBPin_destroy(bpin)
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, layer, x0, y0 + shift, x1, y1 + shift)
    bpin.setPlacementStatus("FIRM")
    odb.write_db(db, str(bad))
    print(f"bad_inputs: {bad} has cmd_valid one track up", flush=True)
    os._exit(0)


def bad_doc(good, bad):
    lines = Path(good).read_text().splitlines()

    # two neighbours swapped in the east table
    first = next(i for i, line in enumerate(lines) if "``vid_data[0]``" in line)
    second = next(i for i, line in enumerate(lines) if "``vid_data[1]``" in line)
    lines[first], lines[second] = (lines[second].replace(lines[second].split()[0], lines[first].split()[0], 1),
                                   lines[first].replace(lines[first].split()[0], lines[second].split()[0], 1))
    Path(bad).write_text("\n".join(lines) + "\n")
    print(f"bad_inputs: {bad} has vid_data[0] and vid_data[1] swapped")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("lef", "buried", "odb", "doc"))
    parser.add_argument("good")
    parser.add_argument("bad")
    args = parser.parse_args()
    {"lef": bad_lef, "buried": buried_lef, "odb": bad_odb, "doc": bad_doc}[args.kind](args.good, args.bad)
    return 0


if __name__ == "__main__":
    sys.exit(main())
