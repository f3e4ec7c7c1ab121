#!/usr/bin/env python3
import argparse
import fnmatch
import json
import math
import re
import sys
import tomllib
from pathlib import Path

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK = 0.48
DBU = 1000

# fixed outline, for 52% utilization of the frozen netlist at an aspect ratio of 1.6
CORE_WIDTH = 2427.36
CORE_HEIGHT = 1519.56
CORE_MARGIN_X = 10.08
CORE_MARGIN_Y = 11.34
UTILIZATION_MAX = 0.56

WEST_ZONE = 400.0
SPINE = 300.0
CHANNEL = 70.0
PAIR_GAP = 20.0
HALO_PIN_EDGE = 10.0
HALO_OTHER = 4.0
CHANNEL_DENSITY = 40

BANK = "RM_IHPSG13_1P_512x64_c2_bm_bist"
MASK = "RM_IHPSG13_1P_256x64_c2_bm_bist"
TILE = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# plain flops and the scan flops that replace them before placement
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}


def snap(value, grid, up=False):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(steps * grid, 3)


def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if not size or not kind:
                continue
            master = {"width": float(size.group(1)), "height": float(size.group(2)), "class": kind.group(1)}
            if master["class"] == "BLOCK":
                master["pin_edge"] = signal_pin_edge(body, master["height"])
            masters[name] = master
    return masters


def signal_pin_edge(body, height):
    ys = []
    for pin, pin_body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1\b", body, re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin_body):
            continue
        for rect in re.findall(r"RECT\s+([-\d.\s]+);", pin_body):
            x0, y0, x1, y1 = map(float, rect.split())
            ys.append((y0 + y1) / 2)
    if not ys:
        raise SystemExit("floorplan: a macro has no signal pins")
    if all(y < height / 2 for y in ys):
        return "S"
    if all(y > height / 2 for y in ys):
        return "N"
    raise SystemExit("floorplan: macro signal pins are not on one horizontal edge")


def read_netlist(path, top):
    text = Path(path).read_text()
    match = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise SystemExit(f"floorplan: module {top} not found in {path}")
    body = match.group(1)
    ports = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\\?\S+?)\s*;", body, re.M):
        if msb:
            high, low = int(msb), int(lsb)
            ports += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            ports.append(name)
    instances = []
    for master, name, pins in re.findall(
            r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.S | re.M):
        connections = [(pin, re.findall(r"\\\S+|[A-Za-z_][\w$.]*(?:\[\d+\])?", net))
                       for pin, net in re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", pins)]
        instances.append((master, name.lstrip("\\"), connections))
    return ports, instances


def tie_loads(instances):
    # the floorplan stage gives every load of a tie cell its own tie, also behind the buffers it removes
    loads = {}
    buffer_output = {}
    ties = []
    for master, name, connections in instances:
        for pin, nets in connections:
            for net in nets:
                if master.startswith("sg13g2_tie"):
                    ties.append((master, net))
                elif master.startswith("sg13g2_buf_") and pin == "X":
                    buffer_output[name] = net
                else:
                    loads.setdefault(net, []).append((master, name))

    def count(net, depth=0):
        total = 0
        for master, name in loads.get(net, []):
            if master.startswith("sg13g2_buf_") and name in buffer_output and depth < 16:
                total += count(buffer_output[name], depth + 1)
            else:
                total += 1
        return total

    return [(master, count(net)) for master, net in ties]


def bank_index(name):
    found = re.search(r"g_bank\W*(\d+)", name)
    return int(found.group(1)) if found else None


def orientation(pin_edge, facing):
    return "R0" if pin_edge == facing else "MX"


def place_pins(plan, ports, core, die):
    pitch = plan["pitch_tracks"] * TRACK
    commands = []
    placed = set()
    sides = {}
    for side in ("west", "east"):
        spans = []
        for group in plan.get(side, []):
            names = [port for pattern in group["ports"] for port in ports if fnmatch.fnmatchcase(port, pattern.replace("[", "[[]"))]
            names = sorted(set(names), key=ports.index)
            if not names:
                raise SystemExit(f"floorplan: pin group {group['name']} matches no port")
            length = (len(names) - 1) * pitch
            centre = core["y0"] + group["centre"] * (core["y1"] - core["y0"])
            start = snap(centre - length / 2, TRACK)
            spans.append((start, start + length, group["name"]))
            x = 0.0 if side == "west" else die["x1"]
            for index, name in enumerate(names):
                y = round(start + index * pitch, 3)
                commands.append(f"place_pin -pin_name {{{name}}} -layer {plan['layer']} "
                                f"-location {{{x:.3f} {y:.3f}}} -pin_size {{0.5 0.3}} -force_to_die_boundary")
                placed.add(name)
                sides[name] = side
        spans.sort()
        for (a0, a1, a_name), (b0, b1, b_name) in zip(spans, spans[1:]):
            if b0 < a1 + pitch:
                raise SystemExit(f"floorplan: pin groups {a_name} and {b_name} overlap")
        if spans and (spans[0][0] < core["y0"] or spans[-1][1] > core["y1"]):
            raise SystemExit(f"floorplan: {side} pins run past the core")
    missing = [port for port in ports if port not in placed]
    if missing:
        raise SystemExit(f"floorplan: ports without a place in the pin plan: {' '.join(missing)}")
    return commands, sides


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="rfe")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    ports, instances = read_netlist(args.netlist, args.top)
    plan = tomllib.loads(Path(args.pins).read_text())

    # cell and macro area
    cell_area = 0.0
    flops = 0
    buffers = 0
    macros = {}
    for master, name, _ in instances:
        if master not in masters:
            raise SystemExit(f"floorplan: no LEF view of {master} ({name})")
        view = masters[master]
        if view["class"] == "BLOCK":
            macros.setdefault(master, []).append(name)
            continue
        if master.startswith("sg13g2_buf_"):
            buffers += 1
            continue
        if master in SCAN_TWIN:
            flops += 1
            view = masters[SCAN_TWIN[master]]
        if master.startswith("sg13g2_tie"):
            continue
        cell_area += view["width"] * view["height"]
    # placement shares each tie among up to eight nearby loads, so the plan counts one tie per eight
    # loads of each master, the fewest that placement can reach
    tie_fanout = 8
    loads_by_master = {}
    for master, count in tie_loads(instances):
        loads_by_master[master] = loads_by_master.get(master, 0) + count
    ties = 0
    for master, count in loads_by_master.items():
        shared = -(-count // tie_fanout)
        ties += shared
        cell_area += shared * masters[master]["width"] * masters[master]["height"]
    macro_area = sum(masters[m]["width"] * masters[m]["height"] * len(names) for m, names in macros.items())
    for master, count in ((BANK, 8), (MASK, 1), (TILE, 1)):
        if len(macros.get(master, [])) != count:
            raise SystemExit(f"floorplan: expected {count} instances of {master}, found {len(macros.get(master, []))}")

    # core size
    width = CORE_WIDTH
    height = CORE_HEIGHT
    utilization = (cell_area + macro_area) / (width * height)
    if utilization > UTILIZATION_MAX:
        raise SystemExit(f"floorplan: the netlist fills {utilization:.1%} of the fixed core, more than "
                         f"{UTILIZATION_MAX:.0%}; the outline no longer holds this netlist")
    bank = masters[BANK]
    mask = masters[MASK]
    tile = masters[TILE]
    min_width = WEST_ZONE + 2 * bank["width"] + SPINE + 2 * HALO_OTHER
    pair_height = 2 * bank["height"] + CHANNEL
    min_height = 2 * pair_height + PAIR_GAP + max(mask["height"], tile["height"]) + 2 * CHANNEL
    if width < min_width or height < min_height:
        raise SystemExit(f"floorplan: core {width:.1f} x {height:.1f} um cannot hold the macro plan "
                         f"({min_width:.1f} x {min_height:.1f} um)")
    core = {"x0": CORE_MARGIN_X, "y0": CORE_MARGIN_Y, "x1": CORE_MARGIN_X + width, "y1": CORE_MARGIN_Y + height}
    die = {"x0": 0.0, "y0": 0.0, "x1": round(core["x1"] + CORE_MARGIN_X, 3), "y1": round(core["y1"] + CORE_MARGIN_Y, 3)}

    # macro columns and pairs
    left_x = snap(core["x0"] + WEST_ZONE, SITE_WIDTH)
    right_x = snap(left_x + bank["width"] + SPINE, SITE_WIDTH)
    banks = sorted(macros[BANK], key=lambda name: (bank_index(name) is None, bank_index(name), name))
    placements = []
    channels = []
    for pair in range(4):
        x = left_x if pair < 2 else right_x
        lower_y = snap(core["y0"] + (pair % 2) * (pair_height + PAIR_GAP), ROW_HEIGHT)
        upper_y = snap(lower_y + bank["height"] + CHANNEL, ROW_HEIGHT, up=True)
        placements.append((banks[2 * pair], BANK, x, lower_y, orientation(bank["pin_edge"], "N")))
        placements.append((banks[2 * pair + 1], BANK, x, upper_y, orientation(bank["pin_edge"], "S")))
        channels.append((pair, x, lower_y + bank["height"], x + bank["width"], upper_y))
    top_y = core["y1"]
    placements.append((macros[MASK][0], MASK, left_x, snap(top_y - mask["height"], ROW_HEIGHT), orientation(mask["pin_edge"], "S")))
    placements.append((macros[TILE][0], TILE, right_x, snap(top_y - tile["height"], ROW_HEIGHT), orientation(tile["pin_edge"], "S")))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # area
    (out / "area.tcl").write_text(
        f"set ::env(DIE_AREA) {{{die['x0']} {die['y0']} {die['x1']} {die['y1']}}}\n"
        f"set ::env(CORE_AREA) {{{core['x0']} {core['y0']} {core['x1']} {core['y1']}}}\n")

    # pins
    pin_commands, sides = place_pins(plan, ports, core, die)
    (out / "pins.tcl").write_text("\n".join(pin_commands) + "\n")

    # macros, halos and channel blockages
    lines = [
        "set macros {}",
        "foreach inst [[ord::get_db_block] getInsts] {",
        "    if {[[$inst getMaster] isBlock]} {",
        "        dict set macros [string map {\\\\ {}} [$inst getName]] $inst",
        "    }",
        "}",
    ]
    keepouts = []
    macro_records = []
    for name, master, x, y, orient in placements:
        view = masters[master]
        lines += [
            f"set inst [dict get $macros {{{name}}}]",
            f"$inst setOrient {orient}",
            f"$inst setLocation {round(x * DBU)} {round(y * DBU)}",
            "$inst setPlacementStatus FIRM",
        ]
        x1, y1 = x + view["width"], y + view["height"]
        pins_up = (orient == "R0") == (view["pin_edge"] == "N")
        south = HALO_PIN_EDGE if not pins_up else HALO_OTHER
        north = HALO_PIN_EDGE if pins_up else HALO_OTHER
        halo = (max(core["x0"], x - HALO_OTHER), max(core["y0"], y - south),
                min(core["x1"], x1 + HALO_OTHER), min(core["y1"], y1 + north))
        keepouts.append(f"create_blockage -region {{{halo[0]:.3f} {halo[1]:.3f} {halo[2]:.3f} {halo[3]:.3f}}}")
        macro_records.append({"name": name, "master": master, "x": x, "y": y, "orient": orient,
                              "width": view["width"], "height": view["height"],
                              "pins": "N" if pins_up else "S", "halo": halo})
    for pair, x0, y0, x1, y1 in channels:
        keepouts.append(f"# pair {pair} channel: soft, so that the placer fills it to {CHANNEL_DENSITY}% and leaves room "
                        "for the pair's address, read and write data registers and their repair buffers")
        box = [round(v * DBU) for v in (x0, y0 + HALO_PIN_EDGE, x1, y1 - HALO_PIN_EDGE)]
        keepouts += [
            f"set blockage [odb::dbBlockage_create [ord::get_db_block] {box[0]} {box[1]} {box[2]} {box[3]}]",
            "$blockage setSoft",
            f"$blockage setMaxDensity {CHANNEL_DENSITY}",
        ]
    (out / "macros.tcl").write_text("\n".join(lines) + "\n")
    spine = (snap(left_x + bank["width"] + HALO_OTHER, SITE_WIDTH, up=True), core["y0"],
             snap(right_x - HALO_OTHER, SITE_WIDTH), snap(channels[-1][4] + bank["height"] + HALO_OTHER, ROW_HEIGHT, up=True))
    (out / "keepouts.tcl").write_text("\n".join(keepouts) + "\n")

    summary = {
        "cell_area_um2": round(cell_area, 1), "macro_area_um2": round(macro_area, 1),
        "flops": flops, "buffers_left_out": buffers, "ties": ties, "utilization": round(utilization, 4),
        "aspect": round(width / height, 4),
        "core": core, "die": die, "core_width_um": width, "core_height_um": height,
        "west_zone_um": WEST_ZONE, "spine_um": SPINE, "channel_um": CHANNEL,
        "columns_x": [left_x, right_x], "macros": macro_records,
        "channels": [{"pair": p, "box": [x0, y0, x1, y1]} for p, x0, y0, x1, y1 in channels],
        "spine": list(spine),
        "pin_sides": sides,
    }
    (out / "floorplan.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"floorplan: cells {cell_area:.0f} um2 ({flops} flops as scan, {ties} ties, {buffers} buffers left out), "
          f"macros {macro_area:.0f} um2, core {width:.2f} x {height:.2f} um at {utilization:.1%}")


if __name__ == "__main__":
    sys.exit(main())
