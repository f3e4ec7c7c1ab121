#!/usr/bin/env python3
import argparse
import os
from pathlib import Path

MACROS = 10


def finish(status, message):
    # openroad -python turns SystemExit into a traceback, so leave directly
    print(f"eco_macros: {message}", flush=True)
    os._exit(status)


def macros(path):
    import odb
    if not Path(path).is_file():
        finish(1, f"FAIL, {path} not found")
    db = odb.read_db(odb.dbDatabase.create(), str(path))
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        finish(1, f"FAIL, {path} holds no block")
    found = {}
    for inst in db.getChip().getBlock().getInsts():
        if inst.getMaster().isBlock():
            x, y = inst.getLocation()
            found[inst.getName()] = (inst.getMaster().getName(), x, y, inst.getOrient(), inst.getPlacementStatus())
    return found


parser = argparse.ArgumentParser()
parser.add_argument("frozen", help="frozen database")
parser.add_argument("eco", help="database after the ECO")
args = parser.parse_args()

frozen = macros(args.frozen)
eco = macros(args.eco)
if len(frozen) != MACROS:
    finish(1, f"FAIL, the frozen database holds {len(frozen)} macros, not {MACROS}")

misses = 0
for name in sorted(set(frozen) | set(eco)):
    before = frozen.get(name)
    after = eco.get(name)
    if before == after:
        verdict = "ok"
    else:
        verdict = "MISS"
        misses += 1
    shown = after or before
    print(f"eco_macros: {name:40s} {shown[0]:32s} ({shown[1] / 1000:.3f}, {shown[2] / 1000:.3f}) {shown[3]} {shown[4]}  {verdict}")
    if verdict == "MISS":
        print(f"eco_macros:   frozen {before}, after the ECO {after}")
if misses:
    finish(1, f"FAIL, {misses} macros moved, turned, added or removed")
finish(0, f"pass, all {MACROS} macros at their frozen places and orientations")
