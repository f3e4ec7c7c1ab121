import argparse
import collections
import math
import re
import sys
from pathlib import Path

import odb

STAGES = ("2_1_floorplan", "3_3_place_gp", "3_4_place_resized", "4_1_cts", "5_1_grt", "5_2_route", "6_final")

# instance name prefixes: the resizer's own (by the move that made the buffer) and the flow hooks'
CAUSES = (
    (r"fanout\d+$", "fanout"),
    (r"load_slew\d+$", "slew"),
    (r"max_cap\d+$", "capacitance"),
    (r"(wire|max_length)\d+$", "long wire"),
    (r"place\d+$", "placement rebuffer"),
    (r"route_repair_buffer_\d+$", "slew or capacitance, routed round"),
    (r"(rebuffer|split|clone)\d+$", "setup"),
    (r"hold\d+$", "hold"),
    (r"(input|output)\d+$", "port buffering"),
    (r"scan_(in|out)_\d+_scan_buffer$", "port buffering"),
    (r"(clkbuf_|clock_|sram_clock_|route_repair_sram_clock_)", "clock tree"),
)
REPEATER_CAUSES = {"fanout", "slew", "capacitance", "long wire", "placement rebuffer",
                   "slew or capacitance, routed round", "setup"}
CHAIN_CAUSES = REPEATER_CAUSES | {"hold", "port buffering"}
BUFFER = re.compile(r"sg13g2_(buf|clkbuf|inv|clkinv|dlygate\w*|dlymetal\w*)_\d+$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")


LINES = []


def say(text=""):
    LINES.append(text)


def fail(message):
    sys.exit(f"buffer_census: {message}")


def load(path):
    if not path.is_file():
        fail(f"missing file {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    if database.getChip() is None or database.getChip().getBlock() is None:
        fail(f"no block in {path}")
    return database


def cause_of(name):
    bare = name.replace("\\", "")
    for pattern, cause in CAUSES:
        if re.match(pattern, bare):
            return cause
    if re.match(r"_\d+_$", bare):
        return "synthesis"
    return "other"


def max_fanout(log):
    if not log.is_file():
        fail(f"missing file {log}")
    for line in log.read_text().splitlines():
        found = re.match(r"read_liberty(?: -corner \S+)? (\S+sg13g2_stdcell\S+\.lib)$", line)
        if found:
            library = Path(found.group(1))
            if not library.is_file():
                fail(f"missing file {library}")
            limit = re.search(r"default_max_fanout\s*:\s*([0-9.]+)", library.read_text())
            if not limit:
                fail(f"no default_max_fanout in {library}")
            return int(float(limit.group(1)))
    fail(f"no standard-cell Liberty read in {log}")


def input_net(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst(), f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
    ports = [bterm.getName() for bterm in net.getBTerms()]
    return None, f"port {ports[0]}" if ports else f"net {net.getName()}"


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    return "\n".join("  ".join(str(cell).rjust(width) if column else str(cell).ljust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip()
                     for row in rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", help="results directory of the variant, holding the stage databases")
    parser.add_argument("logs", help="log directory of the variant")
    parser.add_argument("--out", help="file for the report, besides standard output")
    args = parser.parse_args()
    results = Path(args.results)
    logs = Path(args.logs)

    limit = max_fanout(logs / "3_4_place_resized.log")
    first_stage = {}
    for stage in STAGES[:-1]:
        database = load(results / f"{stage}.odb")
        for inst in database.getChip().getBlock().getInsts():
            first_stage.setdefault(inst.getName(), stage)
        odb.dbDatabase.destroy(database)

    database = load(results / f"{STAGES[-1]}.odb")
    block = database.getChip().getBlock()
    square = block.getDbUnitsPerMicron() ** 2
    records = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if TIE.match(master):
            cause = "tie"
        elif BUFFER.match(master):
            cause = cause_of(inst.getName())
        else:
            continue
        area = inst.getMaster().getWidth() * inst.getMaster().getHeight() / square
        records[inst.getName()] = (inst, cause, first_stage.get(inst.getName(), STAGES[-1]), master, area)
    if not records:
        fail("no buffer, inverter or tie cell found")

    by_cause = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
    by_stage = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
    for inst, cause, stage, master, area in records.values():
        for key, store in (((cause,), by_cause), ((stage, cause), by_stage)):
            store[key][0] += 1
            store[key][1] += area
            store[key][2][master.replace("sg13g2_", "")] += 1

    def cells(counter):
        return ", ".join(f"{name} {count}" for name, count in sorted(counter.items()))

    repair = [key for key in by_cause if key[0] in REPEATER_CAUSES | {"hold"}]
    say(f"buffers, inverters and ties in {results / (STAGES[-1] + '.odb')}, by the stage that first holds them")
    say()
    order = [cause for _, cause in CAUSES] + ["synthesis", "tie", "other"]
    rows = [("stage", "cause", "count", "area um2", "cells")]
    for stage in STAGES:
        for cause in dict.fromkeys(order):
            if (stage, cause) in by_stage:
                count, area, counter = by_stage[(stage, cause)]
                rows.append((stage, cause, count, f"{area:.1f}", cells(counter)))
    say(table(rows))
    say()
    rows = [("cause", "count", "area um2", "cells")]
    for cause in dict.fromkeys(order):
        if (cause,) in by_cause:
            count, area, counter = by_cause[(cause,)]
            rows.append((cause, count, f"{area:.1f}", cells(counter)))
    rows.append(("timing and design repair", sum(by_cause[key][0] for key in repair),
                 f"{sum(by_cause[key][1] for key in repair):.1f}", ""))
    say(table(rows))
    absent = [cause for cause in dict.fromkeys(order) if (cause,) not in by_cause]
    if absent:
        say(f"causes with no instance: {', '.join(absent)}")
    others = sorted(name for name, record in records.items() if record[1] == "other")
    if others:
        say()
        say(f"other: {len(others)} instances, for example {', '.join(others[:10])}")

    # repeater trees: the placement rebuffer leaves no cause, so each tree is held against the
    # buffers that the fanout limit alone needs there
    trees = collections.defaultdict(lambda: {"repeaters": collections.Counter(), "sinks": 0})
    for name, (inst, cause, stage, master, area) in records.items():
        if cause not in REPEATER_CAUSES:
            continue
        walker = inst
        while True:
            net = input_net(walker)
            if net is None:
                fail(f"{walker.getName()} has no input net")
            upstream, root = driver(net)
            if upstream is None or upstream.getName() not in records or records[upstream.getName()][1] not in REPEATER_CAUSES:
                break
            walker = upstream
        tree = trees[root]
        tree["repeaters"][cause] += 1
        net = output_net(inst)
        if net is None:
            fail(f"{name} has no output net")
        for iterm in net.getITerms():
            if iterm.isInputSignal():
                load_name = iterm.getInst().getName()
                if load_name not in records or records[load_name][1] not in REPEATER_CAUSES:
                    tree["sinks"] += 1
    forced = 0
    placed = 0
    unforced = 0
    for tree in trees.values():
        need = max(0, math.ceil((tree["sinks"] - limit) / (limit - 1)))
        tree["need"] = need
        placed += tree["repeaters"]["placement rebuffer"]
        forced += min(tree["repeaters"]["placement rebuffer"], need)
        if need == 0:
            unforced += tree["repeaters"]["placement rebuffer"]
    say()
    say(f"repeater trees: {len(trees)}, fanout limit {limit} (default_max_fanout of the standard cells)")
    say(f"placement rebuffer: {placed} buffers, of which {forced} are the least that the fanout limit needs in their trees "
          f"and {unforced} are in trees with no more sinks than the limit")
    rows = [("tree root", "sinks", "repeaters", "fanout minimum", "by cause")]
    for root, tree in sorted(trees.items(), key=lambda item: -sum(item[1]["repeaters"].values()))[:15]:
        rows.append((root, tree["sinks"], sum(tree["repeaters"].values()), tree["need"],
                     ", ".join(f"{cause} {count}" for cause, count in sorted(tree["repeaters"].items()))))
    say(table(rows))

    # where the hold buffers sit: the start of the chain that each one delays
    starts = collections.Counter()
    for name, (inst, cause, stage, master, area) in records.items():
        if cause != "hold":
            continue
        walker = inst
        while True:
            upstream, root = driver(input_net(walker))
            if upstream is None or upstream.getName() not in records or records[upstream.getName()][1] not in CHAIN_CAUSES:
                break
            walker = upstream
        if upstream is None:
            starts[root.split("[")[0]] += 1
        elif re.match(r"sg13g2_s?df", upstream.getMaster().getName()):
            starts["register"] += 1
        else:
            starts["logic"] += 1
    say()
    say("hold buffers by the start of their chain: " + ", ".join(f"{start} {count}" for start, count in starts.most_common()))

    text = "\n".join(LINES) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
