#!/usr/bin/env python3
import argparse
import os
import re
from pathlib import Path

TOP_LAYERS = ("TopMetal2", "TopVia2")
HOLD_NAME = re.compile(r"hold\d+")


def finish(status, message):
    # openroad -python turns SystemExit into a traceback, so leave directly
    print(f"layout_figures: {message}", flush=True)
    os._exit(status)


failures = []


def figure(name, value, low, high, unit="%"):
    verdict = "ok" if low <= value <= high else "MISS"
    if verdict == "MISS":
        failures.append(name)
    shown = f"{value:9d}" if isinstance(value, int) else f"{value:9.3f}"
    print(f"layout_figures: {name:28s} {shown} {unit:2s} limit {low} to {high}  {verdict}")


def read_block(path):
    import odb
    if not Path(path).is_file():
        finish(1, f"FAIL, {path} not found")
    db = odb.read_db(odb.dbDatabase.create(), str(path))
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        finish(1, f"FAIL, {path} holds no block")
    return db.getChip().getBlock()


def areas(block):
    # cell area without fill and decap, which the kit's LEF marks as spacers
    scale = block.getDbUnitsPerMicron() ** 2
    cells = macros = hold = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / scale
        if master.isBlock():
            macros += area
        elif master.getType().startswith("CORE") and master.getType() != "CORE_SPACER":
            cells += area
            if HOLD_NAME.fullmatch(inst.getName()):
                hold += area
    core = block.getCoreArea()
    if cells == 0 or core.dx() * core.dy() == 0:
        finish(1, f"FAIL, {block.getName()} has no standard cells or no core area")
    return cells, macros, hold, core.dx() * core.dy() / scale, core.dx() / core.dy()


def names(*layers):
    return {layer.getName() for layer in layers if layer is not None}


def top_metal_in_database(block):
    import odb
    found = 0
    owners = set()
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            opcode = decoder.next()
            while opcode != odb.dbWireDecoder.END_DECODE:
                if opcode == odb.dbWireDecoder.TECH_VIA:
                    via = decoder.getTechVia()
                    layers = names(via.getTopLayer(), via.getBottomLayer())
                elif opcode == odb.dbWireDecoder.VIA:
                    via = decoder.getVia()
                    layers = names(via.getTopLayer(), via.getBottomLayer())
                else:
                    layers = names(decoder.getLayer())
                if layers & set(TOP_LAYERS):
                    found += 1
                    owners.add(net.getName())
                opcode = decoder.next()
        for special in net.getSWires():
            for box in special.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layers = names(via.getTopLayer(), via.getBottomLayer())
                else:
                    layers = names(box.getTechLayer())
                if layers & set(TOP_LAYERS):
                    found += 1
                    owners.add(net.getName())
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            if any(box.getTechLayer().getName() in TOP_LAYERS for box in pin.getBoxes()):
                found += 1
                owners.add(bterm.getName())
    fills = sum(fill.getTechLayer().getName() in TOP_LAYERS for fill in block.getFills())
    if fills:
        found += fills
        owners.add("fill")
    if owners:
        print(f"layout_figures: on {' or '.join(TOP_LAYERS)}: {', '.join(sorted(owners)[:5])}")
    return found


def top_metal_in_gds(path):
    import klayout.db
    layer_map = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"
    numbers = {int(line.split()[2]) for line in layer_map.read_text().splitlines()
               if line.split() and line.split()[0] in TOP_LAYERS}
    if len(numbers) != 2:
        finish(1, f"FAIL, layer numbers {sorted(numbers)} for {' and '.join(TOP_LAYERS)} in {layer_map}")
    layout = klayout.db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        finish(1, f"FAIL, {path} has {len(layout.top_cells())} top cells")
    top = layout.top_cells()[0]
    found = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in numbers:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                found += 1
                shapes.next()
    print(f"layout_figures: GDS layers {sorted(numbers)} ({' and '.join(TOP_LAYERS)}) in {path}, cell {top.name}")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--odb", help="placed or routed database, under openroad -python")
parser.add_argument("--floorplan", help="the flow's floorplan database, for the starting utilization")
parser.add_argument("--gds", help="GDS, under a Python with klayout")
args = parser.parse_args()
if bool(args.odb) == bool(args.gds):
    finish(1, "FAIL, give either --odb or --gds")

if args.gds:
    if not Path(args.gds).is_file():
        finish(1, f"FAIL, {args.gds} not found")
    figure("top_metal2_gds_shapes", top_metal_in_gds(args.gds), 0, 0, "")
else:
    if not args.floorplan:
        finish(1, "FAIL, no floorplan database for the starting utilization")
    cells, macros, hold, core, aspect = areas(read_block(args.floorplan))
    figure("starting_utilization", 100 * (cells + macros) / core, 51.0, 53.0)
    figure("core_aspect", aspect, 1.58, 1.62, "")
    block = read_block(args.odb)
    cells, macros, hold, core, aspect = areas(block)
    print(f"layout_figures: {'utilization_now':28s} {100 * (cells + macros) / core:9.3f} %  "
          f"({cells:.0f} um2 cells, {macros:.0f} um2 macros, {core:.0f} um2 core)")
    figure("hold_buffer_share", 100 * hold / cells, 0.0, 8.0)
    figure("top_metal2_shapes", top_metal_in_database(block), 0, 0, "")

if failures:
    finish(1, f"FAIL, {len(failures)} figures miss their limits")
finish(0, "pass")
