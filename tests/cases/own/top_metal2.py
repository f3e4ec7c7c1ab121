#!/usr/bin/env python3
import argparse
import os

# a database or GDS with one shape on TopMetal2, which the layout figures must refuse
parser = argparse.ArgumentParser()
parser.add_argument("--odb", help="database to copy, under openroad -python")
parser.add_argument("--gds", action="store_true", help="write a small GDS instead, under a Python with klayout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

if args.gds:
    import klayout.db
    layout = klayout.db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rfe")
    top.shapes(layout.layer(8, 0)).insert(klayout.db.Box(0, 0, 20000, 2000))
    top.shapes(layout.layer(134, 0)).insert(klayout.db.Box(0, 0, 20000, 6000))
    layout.write(args.out)
else:
    import odb
    db = odb.read_db(odb.dbDatabase.create(), args.odb)
    block = db.getChip().getBlock()
    layer = db.getTech().findLayer("TopMetal2")
    core = block.getCoreArea()
    net = odb.dbNet_create(block, "top_metal2_strap")
    net.setSpecial()
    net.setSigType("POWER")
    strap = odb.dbSWire_create(net, "ROUTED")
    odb.dbSBox_create(strap, layer, core.xMin(), core.yMin(), core.xMin() + 20000, core.yMax(), "STRIPE")
    odb.write_db(db, args.out)
print(f"top_metal2: wrote {args.out}", flush=True)
os._exit(0)
