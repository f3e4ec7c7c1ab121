#!/usr/bin/env python3
"""Routed instance count by class, as chip integration counts it (fill excluded)."""

import argparse
import re
import sys

import odb

CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|clock_|sram_clock_|port_leaf_delay)")
HOLD_NAMES = re.compile(r"^hold\d")
CLASSES = ("logic", "scan flops", "clock tree", "timing repair buffers", "hold buffers", "tie cells",
           "antenna diodes", "SRAMs")


def classify(inst):
    master = inst.getMaster()
    name = inst.getName()
    cell = master.getName()
    if master.isBlock():
        return "SRAMs"
    if cell.startswith(("sg13g2_fill_", "sg13g2_decap_")):
        return None
    if cell.startswith("sg13g2_antenna"):
        return "antenna diodes"
    if cell.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
        return "tie cells"
    if cell.startswith("sg13g2_sdfrbp"):
        return "scan flops"
    if CLOCK_NAMES.match(name):
        if not cell.startswith(("sg13g2_buf_", "sg13g2_inv_")):
            raise SystemExit(f"size_count: clock tree instance {name} is a {cell}")
        return "clock tree"
    if HOLD_NAMES.match(name) or cell.startswith("sg13g2_dlygate"):
        return "hold buffers"
    if cell.startswith(("sg13g2_buf_", "sg13g2_inv_")) and not re.match(r"^_\d+_$", name):
        return "timing repair buffers"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    counts = {name: 0 for name in CLASSES}
    areas = {name: 0.0 for name in CLASSES}
    fill = 0
    for inst in block.getInsts():
        kind = classify(inst)
        if kind is None:
            fill += 1
            continue
        master = inst.getMaster()
        counts[kind] += 1
        areas[kind] += master.getWidth() * master.getHeight() / dbu / dbu
    if counts["SRAMs"] != 10:
        raise SystemExit(f"size_count: FAIL, {counts['SRAMs']} SRAMs found, 10 expected")
    cells = sum(counts[name] for name in CLASSES if name != "SRAMs")
    cell_area = sum(areas[name] for name in CLASSES if name != "SRAMs")
    for name in CLASSES:
        share = "" if name == "SRAMs" else f"{100 * areas[name] / cell_area:6.2f}% of cell area"
        print(f"size_count: {name:<22} {counts[name]:7,d}  {areas[name]:12,.1f} um2  {share}")
    print(f"size_count: {'standard cells':<22} {cells:7,d}  {cell_area:12,.1f} um2")
    print(f"size_count: {'instances':<22} {cells + counts['SRAMs']:7,d}  (fill cells left out: {fill:,d})")
    return 0


if __name__ == "__main__":
    main()
