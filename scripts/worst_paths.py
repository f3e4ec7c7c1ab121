#!/usr/bin/env python3
"""Writes the worst setup and hold path of each mode and corner from sign-off's timing reports.

Usage: worst_paths.py SIGNOFF_OUT RUN DESCRIPTION OUT_PREFIX
reads SIGNOFF_OUT/timing/MODE/CORNER/{setup,hold}.rpt and writes OUT_PREFIX_MODE_CORNER.txt, where
CORNER is shortened to slow, typ or fast. A report without a path with a slack is an error.
"""
import re
import sys
from pathlib import Path

CORNERS = {"slow_1p08V_125C": "slow", "typ_1p20V_25C": "typ", "fast_1p32V_m40C": "fast"}


def worst(report: Path) -> str:
    text = report.read_text()
    blocks = ["Startpoint:" + b for b in text.split("Startpoint:")[1:]]
    best = None
    for block in blocks:
        match = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not match:
            continue
        end = block.index(match.group(0)) + len(match.group(0))
        slack = float(match.group(1))
        if best is None or slack < best[0]:
            best = (slack, block[:end].rstrip())
    if best is None:
        sys.exit(f"worst_paths: FAIL, no path with a slack in {report}")
    return best[1]


def main() -> None:
    out_dir, run, description, prefix = sys.argv[1:5]
    for mode in ("func", "shift"):
        for corner, short in CORNERS.items():
            folder = Path(out_dir) / "timing" / mode / corner
            lines = [f"Worst setup and hold paths of run {run} ({description}), mode {mode}, corner {corner}, "
                     "from sign-off's timing reports with extracted parasitics. Written by scripts/worst_paths.py.", ""]
            for kind in ("setup", "hold"):
                lines += [f"== {kind}", worst(folder / f"{kind}.rpt"), ""]
            Path(f"{prefix}_{mode}_{short}.txt").write_text("\n".join(lines))
            print(f"worst_paths: {prefix}_{mode}_{short}.txt")


if __name__ == "__main__":
    main()
