#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

CLOCK_PORTS = ("clk_core", "clk_reg")
FLOPS = ("sg13g2_sdf", "sg13g2_df")
BUFFERS = {"sg13g2_buf_": ("A", "X"), "sg13g2_inv_": ("A", "Y")}
GATE = "sg13g2_slgcp_"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    print(f"gating_figures: FAIL, {message}")
    sys.exit(1)


def say(message):
    print(f"gating_figures: {message}")


def net_name(text):
    return re.sub(r"\s+", "", text).replace("\\", "")


def buffer_pins(master):
    return next((pins for prefix, pins in BUFFERS.items() if master.startswith(prefix)), None)


def unit_of(name):
    parts = re.findall(r"[^.\[]+(?:\[\d+\])*", name)
    if not parts:
        return "top"
    if parts[0] == "u_band" and len(parts) > 1 and parts[1].startswith("g_pair"):
        return f"u_band.{parts[1]}"
    if parts[0] == "u_band" and len(parts) > 1 and parts[1].startswith("g_bank"):
        return "u_band.g_bank"
    return parts[0]


def register_of(bit_name):
    return re.sub(r"\[\d+\]$", "", bit_name)


parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="final gate-level netlist")
parser.add_argument("power", help="instances.tsv from sign-off's power check")
parser.add_argument("--design", help="design.json, to find registers loaded under an enable in the RTL")
parser.add_argument("--yosys", default="yosys")
parser.add_argument("--groups", type=int, default=15, help="enable groups listed")
parser.add_argument("--csv")
args = parser.parse_args()

# netlist
netlist = Path(args.netlist)
if not netlist.is_file():
    fail(f"netlist {netlist} not found")
try:
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", netlist.read_text(), flags=re.DOTALL)
except (OSError, UnicodeDecodeError) as error:
    fail(f"netlist {netlist} unreadable: {error}")
ports = set()
for names in re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.MULTILINE):
    ports.update(net_name(name) for name in names.split(","))
missing_ports = [port for port in CLOCK_PORTS if port not in ports]
if missing_ports:
    fail(f"no clock port {', '.join(missing_ports)} in {netlist}")

instances = {}
driver = {}
loads = collections.defaultdict(list)
for master, name, body in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL):
    name = name.replace("\\", "")
    pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
    instances[name] = (master, pins)
    for pin, net in pins.items():
        if not net:
            continue
        if pin in OUTPUT_PINS:
            driver[net] = name
        else:
            loads[net].append((name, pin))
for left, right in re.findall(r"^\s*assign\s+([^=;]+?)\s*=\s*([^;]+?)\s*;", text, re.MULTILINE):
    driver[net_name(left)] = ("assign", net_name(right))
    loads[net_name(right)].append(("assign", net_name(left)))
flops = sorted(name for name, (master, pins) in instances.items() if master.startswith(FLOPS))
if not flops:
    fail(f"no flop found in {netlist}")


def flop_unit(name):
    if name.startswith("_") and not re.search(r"[.\[]", name):
        return unit_of(instances[name][1].get("Q", ""))
    return unit_of(name)


# clock trace
def trace(net, sink):
    seen = set()
    while net not in CLOCK_PORTS:
        if net in seen:
            fail(f"clock of {sink} loops at {net}")
        seen.add(net)
        source = driver.get(net)
        if source is None:
            fail(f"clock of {sink} stops at undriven net {net}")
        if isinstance(source, tuple):
            net = source[1]
            continue
        master, pins = instances[source]
        if master.startswith(GATE):
            return source
        buffer = buffer_pins(master)
        if buffer is None or buffer[0] not in pins:
            fail(f"clock of {sink} reaches {master} {source}, neither a buffer, a gate nor a port")
        net = pins[buffer[0]]
    return net


gate_port = {}
flop_gate = {}
flop_port = {}
for flop in flops:
    clock = instances[flop][1].get("CLK")
    if not clock:
        fail(f"flop {flop} has no clock net")
    source = trace(clock, flop)
    if source in CLOCK_PORTS:
        flop_gate[flop] = None
        flop_port[flop] = source
        continue
    if source not in gate_port:
        root = source
        chain = set()
        while root not in CLOCK_PORTS:
            if root in chain:
                fail(f"clock gates loop at {root}")
            chain.add(root)
            root = trace(instances[root][1].get("CLK", ""), root)
        gate_port[source] = root
    flop_gate[flop] = source
    flop_port[flop] = gate_port[source]

# power table
power_path = Path(args.power)
if not power_path.is_file():
    fail(f"power table {power_path} not found")
power = {}
cells = {}
try:
    with open(power_path, newline="") as table:
        rows = csv.reader(table, delimiter="\t")
        header = next(rows, None)
        if header != POWER_COLUMNS:
            fail(f"power table {power_path} has header {header}, not {POWER_COLUMNS}")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != len(POWER_COLUMNS):
                    raise ValueError
                internal, switching, leakage = (float(value) for value in row[2:5])
            except ValueError:
                fail(f"power table {power_path} line {number} unparsed: {' '.join(row)[:120]}")
            power[row[0]] = internal + switching + leakage
            cells[row[0]] = row[1]
except (OSError, UnicodeDecodeError) as error:
    fail(f"power table {power_path} unreadable: {error}")
unpowered = [flop for flop in flops if flop not in power]
if unpowered:
    fail(f"{len(unpowered)} flops have no row in {power_path}, first {unpowered[0]}")
unpowered = [name for name in instances if name not in power]
if unpowered:
    fail(f"{len(unpowered)} cells of the netlist have no row in {power_path}, first {unpowered[0]}")
foreign = [name for name, cell in cells.items() if cell.startswith(FLOPS) and name not in instances]
if foreign:
    fail(f"{len(foreign)} flops of {power_path} are not in {netlist}, first {foreign[0]}")

# clock network
clock_cells = {}
clock_parent = {}
clock_children = collections.defaultdict(list)
clock_leaves = collections.defaultdict(set)
other_loads = collections.Counter()
pending = [(port, None) for port in CLOCK_PORTS]
seen = set()
while pending:
    net, parent = pending.pop()
    if net in seen:
        continue
    seen.add(net)
    for name, pin in loads.get(net, []):
        if name == "assign":
            pending.append((pin, parent))
            continue
        master, pins = instances[name]
        buffer = buffer_pins(master)
        if buffer and pin == buffer[0]:
            output = pins.get(buffer[1])
        elif master.startswith(GATE) and pin == "CLK" and pins.get("GCLK"):
            output = pins["GCLK"]
        else:
            if master.startswith(FLOPS) and pin == "CLK":
                leaf = flop_unit(name)
            elif master.startswith("RM_"):
                leaf = "sram"
            else:
                leaf = "other"
                other_loads[f"{master}/{pin}"] += 1
            if parent:
                clock_leaves[parent].add(leaf)
            continue
        clock_cells[name] = master
        clock_parent[name] = parent
        if parent:
            clock_children[parent].append(name)
        if output:
            pending.append((output, name))


def reach(name):
    if name not in reached:
        reached[name] = set(clock_leaves[name])
        for child in clock_children[name]:
            reached[name] |= reach(child)
    return reached[name]


reached = {}
clock_power = collections.Counter()
unpowered = [name for name in clock_cells if name not in power]
if unpowered:
    fail(f"{len(unpowered)} clock cells have no row in {power_path}, first {unpowered[0]}")
for name in clock_cells:
    leaves = reach(name)
    # a dummy load drives nothing, so it is charged where its driver's other loads go
    if not leaves and clock_parent[name]:
        leaves = reach(clock_parent[name])
    if len(leaves) == 1 and next(iter(leaves)) not in ("sram", "other"):
        clock_power[next(iter(leaves))] += power[name] * 1e3
    elif leaves == {"sram"}:
        clock_power["(sram branch)"] += power[name] * 1e3
    else:
        clock_power["(shared)"] += power[name] * 1e3

# rtl registers
rtl = {}
if args.design:
    design_path = Path(args.design)
    try:
        design = json.loads(design_path.read_text())
        sources = [str(design_path.parent / name) for name in design["files"]]
        macros = design.get("macros", [])
    except (OSError, ValueError, KeyError) as error:
        fail(f"design {design_path} unreadable: {error}")
    missing = [source for source in sources if not Path(source).is_file()]
    if missing:
        fail(f"RTL file {missing[0]} not found")
    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
    libraries = [kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    libraries += [kit / f"sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib" for macro in macros]
    missing = [library for library in libraries if not library.is_file()]
    if missing:
        fail(f"kit view {missing[0]} not found, is PDK_ROOT set")
    with tempfile.TemporaryDirectory() as scratch:
        dump = Path(scratch) / "rtl.json"
        # the kit's cells and SRAMs are read as black boxes, so the clock gates and macros elaborate
        script = "".join(f"read_liberty -lib {library}; " for library in libraries)
        script += f"read_slang -D SYNTHESIS --ignore-assertions --top {design['top']} {' '.join(sources)}; "
        script += f"hierarchy -top {design['top']}; proc; flatten; opt_clean; memory -nomap; memory_map; opt; write_json {dump}"
        try:
            run = subprocess.run([args.yosys, "-q", "-p", script], capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"yosys did not run: {error}")
        if run.returncode != 0 or not dump.is_file():
            fail(f"yosys failed on the RTL: {(run.stderr or run.stdout).strip().splitlines()[-1:]}")
        module = json.loads(dump.read_text())["modules"][design["top"]]

    bit_names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        width = len(net["bits"])
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            position = net.get("offset", 0) + (width - 1 - index if net.get("upto") else index)
            bit_names[bit].append(name if width == 1 else f"{name}[{position}]")
    bit_driver = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    bit_driver[bit] = cell
    register_bits = 0
    for name, cell in module["cells"].items():
        if "dff" not in cell["type"]:
            continue
        register_bits += len(cell["connections"]["Q"])
        enable = cell["connections"].get("EN", [None])[0]
        for bit in cell["connections"]["Q"]:
            for name in bit_names.get(bit, []):
                rtl[name] = enable

    def signal(bits, depth, unit):
        if all(isinstance(bit, str) for bit in bits):
            return f"{len(bits)}'b{''.join(reversed(bits))}"
        if len(bits) > 1:
            for name, net in module["netnames"].items():
                if net["bits"] == bits and not net.get("hide_name"):
                    return name
            if len(bits) <= 4:
                return "{" + ", ".join(signal([bit], depth, unit) for bit in reversed(bits)) + "}"
            first = bit_names.get(bits[0]) or ["?"]
            return f"{register_of(first[0])}[{len(bits)} bits]"
        bit = bits[0]
        if isinstance(bit, str):
            return f"1'b{bit}"
        names = bit_names.get(bit)
        if names:
            own = [name for name in names if unit_of(name) == unit]
            return min(own or names, key=len)
        cell = bit_driver.get(bit)
        if cell is None:
            return "?"
        if depth == 0:
            return "..."
        inputs = [cell["connections"][port] for port in ("A", "B", "S") if port in cell["connections"]]
        return f"{cell['type'].lstrip('$')}({', '.join(signal(bits, depth - 1, unit) for bits in inputs)})"


def rtl_key(flop):
    if flop.startswith("_") and not re.search(r"[.\[]", flop):
        return instances[flop][1].get("Q", "")
    return flop.split("$_")[0]


# figures by unit
units = collections.defaultdict(collections.Counter)
ports_by_unit = collections.defaultdict(set)
groups = collections.defaultdict(lambda: {"flops": 0, "mw": 0.0, "registers": collections.Counter()})
unmatched = []
for flop in flops:
    unit = flop_unit(flop)
    milliwatts = power[flop] * 1e3
    figures = units[unit]
    ports_by_unit[unit].add(flop_port[flop])
    figures["flops"] += 1
    if flop_gate[flop]:
        figures["gated"] += 1
        figures["gated_mw"] += milliwatts
        continue
    figures["ungated"] += 1
    figures["ungated_mw"] += milliwatts
    if not args.design:
        continue
    key = rtl_key(flop)
    if key not in rtl:
        unmatched.append(flop)
        continue
    enable = rtl[key]
    if enable is None:
        continue
    figures["enabled"] += 1
    figures["enabled_mw"] += milliwatts
    group = groups[(unit, enable)]
    group["flops"] += 1
    group["mw"] += milliwatts
    group["registers"][register_of(key)] += 1

sequential = sum(figures["gated_mw"] + figures["ungated_mw"] for figures in units.values())
block = sum(power.values()) * 1e3
clock_total = sum(clock_power.values())
gates = sorted(name for name, master in clock_cells.items() if master.startswith(GATE))
say(f"netlist {netlist}")
say(f"power {power_path}, {len(power)} rows, block {block:.3f} mW")
say(f"flops {len(flops)}, gated {sum(1 for flop in flops if flop_gate[flop])} behind {len(set(filter(None, flop_gate.values())))} gates, "
    f"sequential {sequential:.3f} mW ({100 * sequential / block:.1f}% of the block)")
say(f"clock network {len(clock_cells)} cells ({len(gates)} gates), {clock_total:.3f} mW, "
    f"{clock_total - clock_power['(shared)'] - clock_power['(sram branch)']:.3f} mW in cells whose sinks are one unit's flops (clock_mw), "
    f"{clock_power['(sram branch)']:.3f} mW on the SRAM branch, {clock_power['(shared)']:.3f} mW shared")
if other_loads:
    say(f"clock nets also load {', '.join(f'{count} {pin}' for pin, count in other_loads.most_common())}")
if args.design:
    say(f"rtl {args.design}, {register_bits} register bits, {sum(figures['enabled'] for figures in units.values())} "
        f"ungated flops loaded under an enable, {len(unmatched)} ungated flops without an RTL register"
        + (f" ({', '.join(unmatched[:4])})" if unmatched else ""))
else:
    say("rtl not read, enable columns empty")

columns = ["unit", "clock", "flops", "gated", "ungated", "enabled", "gated_mw", "ungated_mw", "enabled_mw", "seq_pct", "clock_mw"]
rows = []
for unit in sorted(units, key=lambda unit: -(units[unit]["gated_mw"] + units[unit]["ungated_mw"])):
    figures = units[unit]
    clock = "+".join(sorted(ports_by_unit[unit]))
    rows.append([unit, clock, figures["flops"], figures["gated"], figures["ungated"],
                 figures["enabled"] if args.design else "", figures["gated_mw"], figures["ungated_mw"],
                 figures["enabled_mw"] if args.design else "",
                 100 * (figures["gated_mw"] + figures["ungated_mw"]) / sequential, clock_power[unit]])
total = collections.Counter()
for figures in units.values():
    total.update(figures)
rows.append(["total", "", total["flops"], total["gated"], total["ungated"], total["enabled"] if args.design else "",
             total["gated_mw"], total["ungated_mw"], total["enabled_mw"] if args.design else "", 100.0,
             sum(clock_power[unit] for unit in units)])


def cell_text(value, column):
    if value == "" or not column.endswith(("_mw", "_pct")):
        return str(value)
    return f"{value:.1f}" if column == "seq_pct" else f"{value:.3f}"


widths = [max(len(column), *(len(cell_text(row[index], column)) for row in rows)) for index, column in enumerate(columns)]
say("  ".join(column.ljust(width) if index < 2 else column.rjust(width) for index, (column, width) in enumerate(zip(columns, widths))))
for row in rows:
    say("  ".join(cell_text(value, column).ljust(width) if index < 2 else cell_text(value, column).rjust(width)
                  for index, (value, column, width) in enumerate(zip(row, columns, widths))))

if args.design:
    say(f"ungated enable groups, largest {args.groups} by sequential power")
    for (unit, enable), group in sorted(groups.items(), key=lambda item: -item[1]["mw"])[:args.groups]:
        registers = [f"{name} ({count})" for name, count in group["registers"].most_common()]
        listed = ", ".join(registers[:3]) + (f" and {len(registers) - 3} more" if len(registers) > 3 else "")
        say(f"  {unit}  {group['flops']} flops  {group['mw']:.3f} mW  enable {signal([enable], 2, unit)}  {listed}")

if args.csv:
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(columns)
        writer.writerows([cell_text(value, column) for value, column in zip(row, columns)] for row in rows)
    say(f"csv {args.csv}")
