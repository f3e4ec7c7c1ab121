#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

# the late release, as the specification states it
REQUIRED_BANNED = {"sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1",
                   "sg13g2_buf_1", "sg13g2_inv_1", "sg13g2_sdfrbpq_1"}
CAP_SCALE = 1.12
SCALED_METALS = {1, 2, 3, 4, 5}
SCALED_LAYERS = {f"Metal{n}" for n in SCALED_METALS}
# Sign-off times the slow corner with 12% more and the fast corner with 12% less capacitance than its
# rules give, so the ECO's own timing gets rules scaled by the same factors.
CORNER_CAP = {"max": 1.12, "min": 0.88}
STDCELL_VIEWS = ["sg13g2_stdcell_slow_1p08V_125C", "sg13g2_stdcell_typ_1p20V_25C", "sg13g2_stdcell_fast_1p32V_m40C"]


def fail(message):
    print(f"kit_update: FAIL, {message}", flush=True)
    sys.exit(1)


# liberty groups

def groups(text, kind):
    """Yield (name, body) for every group of this kind at the top level of text."""
    depth = 0
    position = 0
    pattern = re.compile(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % kind)
    for match in pattern.finditer(text):
        if match.start() < position:
            continue
        depth += text.count("{", position, match.start()) - text.count("}", position, match.start())
        position = match.start()
        if depth:
            continue
        position = match.end()
        level = 1
        while level:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                fail(f"unbalanced braces after {kind} {match.group(1)}")
            level += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1).strip(), text[match.end():position - 1]


def outer(body):
    """The body with its nested groups taken out."""
    result = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            result.append(char)
    return "".join(result)


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, outer(body))
    return match.group(1).strip() if match else None


def table_slope(body):
    """Delay per load (ns/pF) over the table's load range, at its middle input slew."""
    first = re.search(r"index_1\s*\(\s*\"([^\"]+)\"", body)
    second = re.search(r"index_2\s*\(\s*\"([^\"]+)\"", body)
    values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if not (first and second and values):
        return None
    loads = [float(value) for value in second.group(1).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", values.group(1))]
    row = rows[len(rows) // 2]
    return (row[-1] - row[0]) / (loads[-1] - loads[0])


def read_cells(path):
    text = path.read_text()
    library = next(groups(text, "library"), None)
    if library is None:
        fail(f"{path} holds no library group")
    cells = {}
    for name, body in groups(library[1], "cell"):
        pins = {}
        for pin, pin_body in groups(body, "pin"):
            pins[pin] = {"direction": attribute(pin_body, "direction"),
                         "function": attribute(pin_body, "function"),
                         "body": pin_body}
        cells[name] = {"pins": pins, "scan": re.search(r"\btest_cell\s*\(", body) is not None,
                       "sequential": re.search(r"\b(ff|latch)\s*\(", body) is not None}
    if not cells:
        fail(f"no cell found in {path}")
    return cells


def drive(name):
    match = re.search(r"_(\d+)$", name)
    return int(match.group(1)) if match else None


def output_resistance(pin):
    """Mean of the rise and fall slopes of the clocked output's delay against load."""
    slopes = []
    for _, timing in groups(pin["body"], "timing"):
        if attribute(timing, "timing_type") not in ("rising_edge", "falling_edge"):
            continue
        for kind in ("cell_rise", "cell_fall"):
            for _, table in groups(timing, kind):
                slope = table_slope(table)
                if slope is not None:
                    slopes.append(slope)
    return sum(slopes) / len(slopes) if slopes else None


# banned cells by query

def query_banned(path):
    cells = read_cells(path)
    found = {}

    # buffers and inverters of drive 1, delay gates among them
    for name, cell in cells.items():
        if cell["sequential"]:
            continue
        inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
        outputs = [data for data in cell["pins"].values() if data["direction"] == "output"]
        if len(inputs) != 1 or len(outputs) != 1 or outputs[0]["function"] is None:
            continue
        function = re.sub(r"[\s()]", "", outputs[0]["function"])
        if function not in (inputs[0], f"!{inputs[0]}") or drive(name) != 1:
            continue
        kind = "inverter" if function.startswith("!") else "buffer"
        if "dlygate" in name:
            kind = "delay gate"
        found[name] = f"{kind} of drive 1"

    # scan flop with the weakest clocked output
    resistance = {}
    for name, cell in cells.items():
        if not cell["scan"]:
            continue
        values = [output_resistance(pin) for pin in cell["pins"].values() if pin["direction"] == "output"]
        values = [value for value in values if value is not None]
        if not values:
            fail(f"scan flop {name} has no clocked output table in {path}")
        resistance[name] = min(values)
    if not resistance:
        fail(f"no scan flop found in {path}")
    ranked = sorted(resistance, key=resistance.get, reverse=True)
    if len(ranked) > 1 and resistance[ranked[1]] >= resistance[ranked[0]] * 0.995:
        fail(f"no single weakest scan flop in {path}: {ranked[0]} {resistance[ranked[0]]:.3f} and "
             f"{ranked[1]} {resistance[ranked[1]]:.3f} ns/pF")
    found[ranked[0]] = f"scan flop of the lowest drive, {resistance[ranked[0]]:.3f} ns/pF at its output " \
                       f"(next {ranked[1]}, {resistance[ranked[1]]:.3f})"
    return found


# capacitance in the flow's RC settings

def scale_set_rc(source, target):
    lines = []
    scaled = set()
    for line in source.read_text().splitlines():
        match = re.match(r"(\s*set_layer_rc\s+-layer\s+(\S+)\s.*-capacitance\s+)(\S+)(.*)$", line)
        wire = re.match(r"(\s*set_wire_rc\s+-(signal|clock)\s.*-capacitance\s+)(\S+)(.*)$", line)
        if match and match.group(2) in SCALED_LAYERS:
            line = f"{match.group(1)}{float(match.group(3)) * CAP_SCALE:.6g}{match.group(4)}"
            scaled.add(match.group(2))
        elif wire:
            # the estimate for wires of no given layer stands for Metal2 to Metal5
            line = f"{wire.group(1)}{float(wire.group(3)) * CAP_SCALE:.6g}{wire.group(4)}"
            scaled.add(f"wire {wire.group(2)}")
        lines.append(line)
    missing = SCALED_LAYERS - scaled
    if missing:
        fail(f"{source} sets no capacitance for {' '.join(sorted(missing))}")
    target.write_text(f"# {source} with Metal1 to Metal5 capacitance times {CAP_SCALE}, written by scripts/kit_update.py\n"
                      + "\n".join(lines) + "\n")
    return sorted(scaled)


# capacitance in the extraction rules

def scale_rules(source, target, corner=1.0):
    """Scale the coupling and fringe columns of every capacitance table of Metal1 to Metal5 by the
    release's factor, and those of every layer by the corner factor."""
    out = []
    metal = None
    scaling = False
    tables = 0
    rows = 0
    for line in source.read_text().splitlines():
        header = re.match(r"Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b", line)
        if header:
            metal = int(header.group(1))
            resistance_only = header.group(2) == "RESOVER"
            scaling = not resistance_only and metal in SCALED_METALS
        elif line.startswith("DIST count") and scaling:
            tables += 1
        elif metal and re.match(r"^[0-9.eE+-]+(\s+[0-9.eE+-]+){3}\s*$", line):
            # columns: spacing, coupling, fringe and resistance; in RESOVER tables the third is unused
            spacing, coupling, fringe, resistance = line.split()
            scale = corner * (CAP_SCALE if scaling else 1.0)
            if not resistance_only:
                coupling = f"{float(coupling) * scale:.6g}"
                fringe = f"{float(fringe) * scale:.6g}"
            line = f"{spacing} {coupling} {fringe} {resistance}"
            rows += scaling
        out.append(line)
    if tables == 0 or rows == 0:
        fail(f"no capacitance table of Metal1 to Metal5 found in {source}")
    target.write_text("\n".join(out) + "\n")
    return tables, rows


# the platform copy

def platform_copy(platform, target, banned):
    target.mkdir(parents=True, exist_ok=True)
    for entry in platform.iterdir():
        link = target / entry.name
        if link.is_symlink() or link.is_file():
            link.unlink()
        if entry.name in ("config.mk", "setRC.tcl", "rcx_patterns.rules", "IHP_rcx_patterns.rules"):
            continue
        link.symlink_to(entry.resolve())

    config = (platform / "config.mk").read_text()
    if "MIN_BUF_CELL_AND_PORTS = sg13g2_buf_1" not in config:
        fail(f"{platform}/config.mk no longer names sg13g2_buf_1 as its smallest buffer")
    config = config.replace("MIN_BUF_CELL_AND_PORTS = sg13g2_buf_1", "MIN_BUF_CELL_AND_PORTS = sg13g2_buf_2")
    config += "\n# late release: cells no longer to be used\nexport DONT_USE_CELLS += " + " ".join(sorted(banned)) + "\n"
    (target / "config.mk").write_text(config)
    layers = scale_set_rc(platform / "setRC.tcl", target / "setRC.tcl")
    tables = scale_rules(platform / "rcx_patterns.rules", target / "rcx_patterns.rules")
    (target / "IHP_rcx_patterns.rules").symlink_to("rcx_patterns.rules")
    return layers, tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", type=Path, default=Path(os.environ.get("FLOW_HOME", "")) / "platforms/ihp-sg13g2")
    parser.add_argument("--pdk", type=Path, default=Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2")
    parser.add_argument("--liberty", type=Path, nargs="*", help="Liberty to query in place of the platform's")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    libraries = args.liberty or [args.platform / "lib" / f"{view}.lib" for view in STDCELL_VIEWS]
    for path in libraries:
        if not path.is_file():
            fail(f"{path} not found")

    # the query must agree at every corner and with the release
    banned = None
    for path in libraries:
        found = query_banned(path)
        for name in sorted(found):
            print(f"kit_update: {path.name}: {name:24s} {found[name]}")
        if banned is not None and set(found) != set(banned):
            fail(f"{path.name} gives {' '.join(sorted(found))}, another corner {' '.join(sorted(banned))}")
        banned = found
    if set(banned) != REQUIRED_BANNED:
        extra = sorted(set(banned) - REQUIRED_BANNED)
        missing = sorted(REQUIRED_BANNED - set(banned))
        fail(f"the query differs from the release: found in addition {extra or 'none'}, not found {missing or 'none'}")

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "dont_use.txt").write_text("".join(f"{name}\n" for name in sorted(banned)))

    platform = args.out / "platform" / "ihp-sg13g2"
    layers, (platform_tables, platform_rows) = platform_copy(args.platform, platform, banned)
    print(f"kit_update: setRC.tcl capacitance times {CAP_SCALE} on {', '.join(layers)}")
    print(f"kit_update: platform rules, {platform_tables} tables and {platform_rows} rows of Metal1 to Metal5 scaled")

    # the sign-off extraction rules
    rules = args.pdk / "libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
    if not rules.is_file():
        fail(f"{rules} not found")
    (args.out / "rcx").mkdir(exist_ok=True)
    tables, rows = scale_rules(rules, args.out / "rcx" / "IHP_rcx_patterns.rules")
    print(f"kit_update: sign-off rules, {tables} tables and {rows} rows of Metal1 to Metal5 scaled")

    # the ECO's own timing at the corners' RC
    for name, factor in CORNER_CAP.items():
        scale_rules(rules, args.out / "rcx" / f"IHP_rcx_patterns_{name}.rules", factor)
        print(f"kit_update: {name} rules, the updated ones with capacitance times {factor}")
    print(f"kit_update: pass, {len(banned)} banned cells, updated kit in {args.out}")


if __name__ == "__main__":
    main()
