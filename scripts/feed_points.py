#!/usr/bin/env python3
"""Writes sign-off's [power] feed points: the crossings of the block's TopMetal1 straps with the chip's
TopMetal2 straps, one VDD and one VSS strap in every 200 um of height as the integration notes give them."""

import argparse
import sys

import odb

PITCH = 200.0
OFFSET = {"VDD": 50.0, "VSS": 150.0}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    args = parser.parse_args()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    lines = []
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        straps = []
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "TopMetal1" and box.getDY() > 10 * box.getDX():
                    straps.append(((box.xMin() + box.xMax()) / 2 / dbu, box.yMin() / dbu, box.yMax() / dbu))
        if not straps:
            raise SystemExit(f"feed_points: no TopMetal1 strap on {name}")
        points = []
        y = OFFSET[name]
        while y < die.yMax() / dbu:
            for x, y0, y1 in sorted(straps):
                if y0 <= y <= y1:
                    points.append(f'["TopMetal1", {x:.2f}, {y:.2f}]')
            y += PITCH
        lines.append(f"sources.{name} = [{', '.join(points)}]")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
