#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
RTL_TOP = ROOT / "rtl" / "rfe.sv"

# library conditions of each corner
CONDITIONS = {
    "slow_1p08V_125C": (1.08, 125.0),
    "typ_1p20V_25C": (1.20, 25.0),
    "fast_1p32V_m40C": (1.32, -40.0),
}


def wrapper(path):
    text = RTL_TOP.read_text()
    header = re.search(r"^module\s+rfe\b.*?\)\s*\(\s*(.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"check_liberty: FAIL, no port list of module rfe in {RTL_TOP}")
    ports = re.findall(r"\b(input|output)\s+logic\s*(\[\d+:\d+\])?\s*(\w+)", header.group(1))
    lines = [f"module rfe_chip ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    connections = ", ".join(f".{name}({name})" for _, _, name in ports)
    lines += [f"  rfe u_rfe ({connections});", "endmodule", ""]
    Path(path).write_text("\n".join(lines))
    print(f"check_liberty: wrapper written to {path}")


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        kind, port, clock, rf, value, where = line.split("\t")
        figures[(kind, port, clock, rf)] = (float(value), where)
    if not figures:
        sys.exit(f"check_liberty: FAIL, no figures in {path}")
    return figures


def clock_tree_arcs(text):
    """The model's insertion arcs on each clock pin, as (kind, clock, clock, rf) -> ns."""
    arcs = {}
    for clock, body in re.findall(r'pin\("(clk_\w+)"\)\s*\{(.*?)\n    \}', text, re.S):
        for timing in re.findall(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            if not kind or "clock_tree_path" not in kind.group(1):
                continue
            for rf in ("rise", "fall"):
                value = re.search(rf'cell_{rf}\(scalar\)\s*\{{\s*values\("([-\d.eE+]+)"\)', timing)
                if value:
                    arcs[(kind.group(1), clock, clock, rf)] = float(value.group(1))
    return arcs


def compare(args):
    failures = []
    text = Path(args.lib).read_text()

    # the library's own corner
    name = re.search(r"^library\s*\((\S+?)\)", text, re.M)
    voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
    if not (name and voltage and temperature):
        sys.exit(f"check_liberty: FAIL, {args.lib} has no library name or nominal conditions")
    want_voltage, want_temperature = CONDITIONS[args.corner]
    if name.group(1) != f"rfe_{args.corner}":
        failures.append(f"library {name.group(1)} is not rfe_{args.corner}")
    if abs(float(voltage.group(1)) - want_voltage) > 1e-6 or abs(float(temperature.group(1)) - want_temperature) > 1e-6:
        failures.append(f"library is characterized at {voltage.group(1)} V and {temperature.group(1)} C, "
                        f"not at {want_voltage} V and {want_temperature} C")

    block = read_figures(args.block)
    model = {key: value for key, (value, _) in read_figures(args.model).items()}
    model.update(clock_tree_arcs(text))
    for key in sorted(set(model) - set(block)):
        failures.append(f"{' '.join(key)} is in the model but was not timed on the block")
    rows = 0
    worst = 0.0
    for key in sorted(block, key=lambda key: list(block).index(key)):
        kind, port, clock, rf = key
        value, where = block[key]
        if key not in model:
            failures.append(f"{kind} {port} {rf} against {clock}: no arc in the model")
            continue
        difference = model[key] - value
        worst = max(worst, abs(difference))
        verdict = "ok" if abs(difference) <= args.tolerance else "MISS"
        if verdict == "MISS":
            failures.append(f"{kind} {port} {rf}: model {model[key]:.3f} ns, block {value:.3f} ns")
        print(f"check_liberty: {args.corner:16s} {kind:20s} {port:14s} {rf:4s} {clock:8s} "
              f"model {model[key]:7.3f}  block {value:7.3f}  difference {difference:+7.3f} ns  {verdict}")
        rows += 1

    for failure in failures:
        print(f"check_liberty: MISS {failure}")
    summary = f"{rows} arcs at {args.corner}, largest difference {worst:.3f} ns against {args.tolerance:.3f} ns"
    if failures:
        print(f"check_liberty: FAIL, {len(failures)} misses; {summary}")
        return 1
    print(f"check_liberty: PASS, {summary}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("wrapper")
    write.add_argument("--out", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--lib", required=True)
    check.add_argument("--corner", required=True, choices=sorted(CONDITIONS))
    check.add_argument("--block", required=True, help="figures timed on the block")
    check.add_argument("--model", required=True, help="the same figures timed on the model")
    # the model's output arcs lump the block's net from its port buffer to the pin, so they leave out
    # that net's resistance times the load: 10 ps on vid_valid at 40 fF at the slow corner
    check.add_argument("--tolerance", type=float, default=0.020, help="ns")
    args = parser.parse_args()
    if args.command == "wrapper":
        wrapper(args.out)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
