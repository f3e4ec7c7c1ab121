#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import pin_order  # noqa: E402

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYERS = ("TopMetal2", "TopVia2")


def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macro:
        sys.exit(f"check_lef: FAIL, no MACRO in {path}")
    name, body = macro.groups()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        pins[pin] = {"direction": direction.group(1) if direction else "",
                     "use": use.group(1) if use else "SIGNAL", "shapes": shapes(pin_body)}
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
    return name, size, pins, shapes(obstruction.group(1)) if obstruction else []


def shapes(body):
    found = []
    layer = None
    for line in body.splitlines():
        named = re.match(r"\s*LAYER\s+(\S+)", line)
        if named:
            layer = named.group(1)
        rect = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
        if rect:
            found.append((layer, *map(float, rect.groups())))
    return found


def netlist_ports(path):
    text = Path(path).read_text()
    module = re.search(r"^module\s+rfe\s*\(.*?^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"check_lef: FAIL, no module rfe in {path}")
    ports = set()
    for msb, lsb, name in re.findall(r"^\s*(?:input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;",
                                     module.group(0), re.M):
        if msb:
            ports |= {f"{name}[{bit}]" for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)}
        else:
            ports.add(name)
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--netlist", help="netlist view whose ports must be the LEF's signal pins")
    args = parser.parse_args()
    if not Path(args.lef).is_file():
        sys.exit(f"check_lef: FAIL, {args.lef} not found")
    name, size, pins, obstruction = read_lef(args.lef)
    plan, track, _ = pin_order.pin_plan()
    tolerance = track / 2
    failures = []

    # outline
    if name != "rfe":
        failures.append(f"macro is {name}, not rfe")
    if not size or abs(float(size.group(1)) - pin_order.DIE_WIDTH) > 0.001 \
            or abs(float(size.group(2)) - pin_order.DIE_HEIGHT) > 0.001:
        failures.append(f"size is {size.group(0) if size else 'missing'}, not {pin_order.DIE_WIDTH} BY {pin_order.DIE_HEIGHT}")

    # nothing on the chip's layers
    drawn = [(pin, shape) for pin, facts in pins.items() for shape in facts["shapes"]] + \
            [("OBS", shape) for shape in obstruction]
    on_chip_layers = [(owner, shape) for owner, shape in drawn if shape[0] in CHIP_LAYERS]
    for owner, shape in on_chip_layers[:10]:
        failures.append(f"{owner} has a shape on {shape[0]} at {shape[1]:.2f} {shape[2]:.2f}")
    if len(on_chip_layers) > 10:
        failures.append(f"{len(on_chip_layers) - 10} more shapes on {' or '.join(CHIP_LAYERS)}")
    obstructed = sorted({shape[0] for shape in obstruction})
    if not obstructed:
        failures.append("no obstruction")

    # supply pins
    straps = {}
    for supply, use in SUPPLIES.items():
        facts = pins.get(supply)
        if not facts:
            failures.append(f"no supply pin {supply}")
            continue
        if facts["use"] != use:
            failures.append(f"{supply} is USE {facts['use']}, not {use}")
        layers = {shape[0] for shape in facts["shapes"]}
        if layers != {SUPPLY_LAYER}:
            failures.append(f"{supply} is on {', '.join(sorted(layers)) or 'no layer'}, not {SUPPLY_LAYER} alone")
        straps[supply] = f"{len(facts['shapes'])} on {', '.join(sorted(layers))}"
    others = [pin for pin, facts in pins.items() if facts["use"] in ("POWER", "GROUND") and pin not in SUPPLIES]
    for pin in others:
        failures.append(f"unexpected supply pin {pin}")

    # signal pins against the pin plan
    signals = {pin: facts for pin, facts in pins.items() if facts["use"] not in ("POWER", "GROUND")}
    planned = {pin["port"]: pin for pin in plan}
    for port in sorted(set(planned) - set(signals)):
        failures.append(f"{port} of the pin plan is not in the LEF")
    for port in sorted(set(signals) - set(planned)):
        failures.append(f"{port} is in the LEF but not in the pin plan")
    worst = 0.0
    for port in sorted(set(planned) & set(signals)):
        want = planned[port]
        facts = signals[port]
        if facts["direction"].lower() != want["direction"]:
            failures.append(f"{port} is {facts['direction']}, the plan has {want['direction']}")
        if len(facts["shapes"]) != 1:
            failures.append(f"{port} has {len(facts['shapes'])} shapes")
            continue
        layer, x0, y0, x1, y1 = facts["shapes"][0]
        edge = "west" if abs(x0) < 0.001 else "east" if abs(x1 - pin_order.DIE_WIDTH) < 0.001 else "no"
        centre = (y0 + y1) / 2
        worst = max(worst, abs(centre - want["y"]))
        if edge != want["edge"]:
            failures.append(f"{port} is on the {edge} edge, the plan has the {want['edge']} edge")
        if layer != want["layer"]:
            failures.append(f"{port} is on {layer}, the plan has {want['layer']}")
        if abs(centre - want["y"]) > tolerance:
            failures.append(f"{port} is at y {centre:.3f} um, the plan has {want['y']:.3f} um")

    # the netlist view's ports
    if args.netlist:
        ports = netlist_ports(args.netlist)
        for port in sorted(ports - set(signals)):
            failures.append(f"{port} of the netlist is not in the LEF")
        for port in sorted(set(signals) - ports):
            failures.append(f"{port} of the LEF is not in the netlist")

    for failure in failures:
        print(f"check_lef: MISS {failure}")
    summary = (f"{len(signals)} signal pins against {len(planned)} in the plan, largest offset {worst:.3f} um "
               f"against {tolerance:.2f} um; supply straps {', '.join(f'{k} {v}' for k, v in straps.items())}; "
               f"obstructions on {', '.join(obstructed) or 'none'}")
    if failures:
        print(f"check_lef: FAIL, {len(failures)} misses; {summary}")
        return 1
    print(f"check_lef: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
