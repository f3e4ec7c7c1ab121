#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
from pathlib import Path

BANNED = ["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1",
          "sg13g2_buf_1", "sg13g2_inv_1", "sg13g2_sdfrbpq_1"]


def finish(status, message):
    # openroad -python turns SystemExit into a traceback, so leave directly
    print(f"banned_cells: {message}", flush=True)
    os._exit(status)


parser = argparse.ArgumentParser()
parser.add_argument("design", help="netlist (.v) or database (.odb)")
parser.add_argument("--enforce", action="store_true", help="fail on any banned instance")
args = parser.parse_args()
path = Path(args.design)
if not path.is_file():
    finish(1, f"FAIL, {path} not found")

# instance count by master
counts = collections.Counter()
if path.suffix == ".odb":
    try:
        import odb
    except ImportError:
        finish(1, "FAIL, a database needs openroad -python")
    db = odb.read_db(odb.dbDatabase.create(), str(path))
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        finish(1, f"FAIL, {path} holds no block")
    for inst in db.getChip().getBlock().getInsts():
        counts[inst.getMaster().getName()] += 1
else:
    text = path.read_text()
    for master in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+\\?\S+\s*\(", text, re.MULTILINE):
        counts[master] += 1
total = sum(counts.values())
if total == 0:
    finish(1, f"FAIL, no kit cell found in {path}")

# report
banned = sum(counts[name] for name in BANNED)
for name in BANNED:
    print(f"banned_cells: {name:24s} {counts[name]:7d}")
print(f"banned_cells: {banned} banned of {total} instances in {path}")
if args.enforce and banned:
    finish(1, f"FAIL, {banned} banned instances left")
finish(0, "pass" if args.enforce else "figure only, not enforced")
