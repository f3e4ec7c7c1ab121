#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAIN_CLOCKS = ["clk_core"] * 8 + ["clk_reg"]
BUFFERS = {"sg13g2_buf_": ("A", "X"), "sg13g2_dlygate": ("A", "X"), "sg13g2_inv_": ("A", "Y")}
CLOCK_GATES = {"sg13g2_slgcp_": ("CLK", "GCLK"), "sg13g2_lgcp_": ("CLK", "GCLK")}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def fail(message):
    print(f"scan_flush: FAIL, {message}")
    sys.exit(1)


def net_name(text):
    return re.sub(r"\s+", "", text).replace("\\", "")


def kind(master, table):
    return next((prefix for prefix in table if master.startswith(prefix)), None)


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--cells", required=True, help="cell models with a delay on Q")
parser.add_argument("--out", required=True)
args = parser.parse_args()
netlist = Path(args.netlist)
if not netlist.is_file():
    fail(f"{netlist} not found")
text = re.sub(r"/\*.*?\*/|//[^\n]*", "", netlist.read_text(), flags=re.DOTALL)

# connectivity
loads = collections.defaultdict(list)
driver = {}
instances = {}
for master, name, body in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL):
    pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
    instances[name] = (master, pins)
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            driver[net] = (name, pin)
        else:
            loads[net].append((name, pin))
for left, right in re.findall(r"^\s*assign\s+([^=;]+?)\s*=\s*([^;]+?)\s*;", text, re.MULTILINE):
    loads[net_name(right)].append(("assign", net_name(left)))
    driver[net_name(left)] = ("assign", net_name(right))
if not instances:
    fail(f"no kit cell found in {netlist}")


def next_scan_elements(net, port):
    # scan data pins and the scan output reached from a net through buffers, with their inversion
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == port:
            found.append(("port", inverted))
        for name, pin in loads.get(net, []):
            if name == "assign":
                pending.append((pin, inverted))
                continue
            master, pins = instances[name]
            buffer = kind(master, BUFFERS)
            if pin == "SCD":
                found.append((name, inverted))
            elif buffer and pin == BUFFERS[buffer][0] and BUFFERS[buffer][1] in pins:
                pending.append((pins[BUFFERS[buffer][1]], inverted ^ (buffer == "sg13g2_inv_")))
    return found


def source(net):
    # the port behind a clock or scan enable net, through the tree's buffers and clock gates
    inverted = 0
    seen = set()
    while net in driver and net not in seen:
        seen.add(net)
        name, pin = driver[net]
        if name == "assign":
            net = pin
            continue
        master, pins = instances[name]
        through = {**BUFFERS, **CLOCK_GATES}
        cell = kind(master, through)
        if not cell or through[cell][1] != pin:
            return f"{name} ({master})"
        inverted ^= cell == "sg13g2_inv_"
        net = pins[through[cell][0]]
    return net + (" inverted" if inverted else "")


# chains, traced from scan_in to scan_out
lengths = []
inversions = []
for chain, clock in enumerate(CHAIN_CLOCKS):
    port = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    inverted = 0
    flops = []
    while True:
        found = next_scan_elements(net, port)
        if len(found) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            fail(f"chain {chain}: {len(found)} scan successors after {where}")
        element, step_inversion = found[0]
        inverted ^= step_inversion
        if element == "port":
            break
        if element in flops:
            fail(f"chain {chain}: loops at {element}")
        master, pins = instances[element]
        enable = source(pins.get("SCE", ""))
        if enable != "scan_en":
            fail(f"chain {chain}: {element} has its scan enable from {enable}, not scan_en")
        root = source(pins.get("CLK", ""))
        if root != clock:
            fail(f"chain {chain}: {element} is clocked from {root}, not {clock}")
        flops.append(element)
        net = pins.get("Q")
        if net is None:
            fail(f"chain {chain}: {element} has no Q connection")
    if not flops:
        fail(f"chain {chain}: no scan flop between scan_in and scan_out")
    print(f"scan_flush: chain {chain} traced, {len(flops)} flops on {clock}{', inverting' if inverted else ''}")
    lengths.append(len(flops))
    inversions.append(inverted)

# shift simulation
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
pdk = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
sram = pdk / "sg13g2_sram/verilog"
sources = [ROOT / "scripts/scan_flush_tb.sv", netlist, Path(args.cells), pdk / "sg13g2_stdcell/verilog/sg13g2_udp.v"]
sources += [sram / f"RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in ("512x64", "256x64", "64x64")]
sources.append(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for path in sources:
    if not path.is_file():
        fail(f"{path} not found")
image = out / "scan_flush.vvp"
compiled = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_flush_tb", "-o", str(image)]
                          + [str(path) for path in sources], capture_output=True, text=True)
(out / "compile.log").write_text(compiled.stdout + compiled.stderr)
if compiled.returncode != 0:
    fail(f"iverilog exited with {compiled.returncode}, see {out / 'compile.log'}")
plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
plusargs += [f"+invert{chain}={inverted}" for chain, inverted in enumerate(inversions)]
try:
    run = subprocess.run(["vvp", "-n", str(image)] + plusargs, capture_output=True, text=True, timeout=3600)
except subprocess.TimeoutExpired:
    fail("vvp ran over an hour")
(out / "run.log").write_text(run.stdout + run.stderr)

# verdict
lines = [line for line in run.stdout.splitlines() if line.strip()]
for line in lines:
    if line.startswith("scan_flush: "):
        print(line)
    elif not line.startswith("SCAN_FLUSH ") and "$finish called" not in line:
        fail(f"unexpected simulator line: {line}")
if run.returncode != 0:
    fail(f"vvp exited with {run.returncode}, see {out / 'run.log'}")
if "SCAN_FLUSH PASS" not in lines:
    fail(f"the shift simulation did not pass, see {out / 'run.log'}")
print(f"scan_flush: pass, 9 chains of {min(lengths)} to {max(lengths)} flops in {netlist}")
