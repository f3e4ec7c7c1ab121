#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"xcheck: FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--netlist")
source.add_argument("--rtl", action="store_true")
parser.add_argument("--cells", required=True, help="cell models with a delay on Q")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# sources
sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
udp = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
if args.rtl:
    design = [ROOT / name for name in json.loads((ROOT / "design.json").read_text())["files"]]
else:
    design = [Path(args.netlist)]
models = [Path(args.cells), udp]
models += [sram / f"RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in ("512x64", "256x64", "64x64")]
models.append(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for path in design + models:
    if not path.is_file():
        fail(f"{path} not found")

# compile and run
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
image = out / "xcheck.vvp"
command = ["iverilog", "-g2012", "-gno-assertions", "-DFUNCTIONAL", "-s", "xcheck_tb", "-o", str(image),
           str(ROOT / "scripts/xcheck_tb.sv")] + [str(path) for path in design + models]
compiled = subprocess.run(command, capture_output=True, text=True)
(out / "compile.log").write_text(compiled.stdout + compiled.stderr)
if compiled.returncode != 0:
    fail(f"iverilog exited with {compiled.returncode}, see {out / 'compile.log'}")
try:
    run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=1800)
except subprocess.TimeoutExpired:
    fail("vvp ran over 30 minutes")
(out / "run.log").write_text(run.stdout + run.stderr)

# verdict
lines = [line for line in run.stdout.splitlines() if line.strip()]
for line in lines:
    if line.startswith("xcheck: "):
        print(line)
    elif not line.startswith("XCHECK ") and "$finish called" not in line:
        fail(f"unexpected simulator line: {line}")
if run.returncode != 0:
    fail(f"vvp exited with {run.returncode}, see {out / 'run.log'}")
if "XCHECK PASS" not in lines:
    verdict = next((line for line in lines if line.startswith("XCHECK FAIL")), None)
    fail(f"{verdict.split()[-1]} errors" if verdict else f"the simulation ended early, see {out / 'run.log'}")
print(f"xcheck: pass, {'RTL' if args.rtl else args.netlist}")
