#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPT = Path(__file__).resolve().with_name("hold_compare.tcl")
CORNER = "fast_1p32V_m40C"
MODES = ("func", "shift")


def fail(message):
    sys.exit(f"hold_compare: {message}")


def existing(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing file {path}")
    return path


def flow_libs(log):
    libs = {}
    for line in existing(log).read_text().splitlines():
        found = re.match(r"read_liberty -corner (\S+) (\S+)$", line)
        if found:
            libs.setdefault(found.group(1), []).append(str(existing(found.group(2))))
    if "fast" not in libs:
        fail(f"no fast-corner Liberty read in {log}")
    return libs


def run_session(name, env, sessions):
    tsv = sessions / f"{name}.tsv"
    log = sessions / f"{name}.log"
    if tsv.exists():
        tsv.unlink()
    full = dict(os.environ, HOLD_OUT=str(tsv), **env)
    with open(log, "w") as out:
        status = subprocess.run(["openroad", "-no_init", "-threads", "4", "-exit", str(SCRIPT)],
                                env=full, stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0 or not tsv.exists():
        fail(f"session {name} failed (exit {status}), see {log}")
    return read_session(tsv)


def read_session(tsv):
    view = {"references": [], "slack": {}}
    ended = False
    for number, line in enumerate(tsv.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "view" and len(fields) == 2:
            view["label"] = fields[1]
        elif kind == "corner" and len(fields) == 3:
            view["corner"] = fields[1]
            view["corners"] = fields[2]
        elif kind == "reference" and len(fields) == 6:
            view["references"].append((fields[1], fields[2], fields[3], float(fields[4]), float(fields[5])))
        elif kind == "slack" and len(fields) == 5:
            view["slack"][fields[3]] = (float(fields[2]), fields[4], fields[1])
        elif kind == "worst" and len(fields) == 2:
            view["worst"] = float(fields[1])
        elif kind == "end" and len(fields) == 2:
            ended = int(fields[1]) == len(view["slack"])
        else:
            fail(f"{tsv}:{number}: cannot parse '{line}'")
    if not ended or not view["slack"] or not view["references"]:
        fail(f"{tsv} is incomplete")
    return view


def signoff_figures(tsv, mode):
    # sign-off's own per-endpoint facts; nothing is timed again here
    view = {"label": f"mode {mode}, sign-off's own figures ({tsv})", "references": [], "slack": {}}
    for number, line in enumerate(existing(tsv).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) >= 7 and fields[1] == "min":
            end = fields[5]
            slack = float(fields[4])
            if end not in view["slack"] or slack < view["slack"][end][0]:
                view["slack"][end] = (slack, fields[6], fields[2])
        elif fields[0] == "reference":
            if len(fields) != 4:
                fail(f"{tsv}:{number}: cannot parse '{line}'")
            view["references"].append((fields[1], fields[2], f"sign-off's pick, mean {float(fields[3]):.4f}", None, None))
    if not view["slack"] or not view["references"]:
        fail(f"{tsv} holds no hold slack or no reference register")
    view["worst"] = min(value[0] for value in view["slack"].values())
    return view


def sessions_for(args):
    run = Path(args.run)
    build = run / "build"
    if not build.is_dir():
        fail(f"missing directory {build}")
    results = build / "flow/results/ihp-sg13g2/rfe"
    libs = flow_libs(build / "flow/logs/ihp-sg13g2/rfe/base/5_2_route.log")
    signoff = build / "signoff" / ("rfe" if args.database == "base" else "rfe_eco")
    figures = {f"signoff_{mode}": signoff_figures(signoff / "timing" / mode / CORNER / "sta.tsv", mode) for mode in MODES}
    jobs = {}

    if args.database == "base":
        corners = ["slow", "fast"]
        odb = results / "base/6_final.odb"
        written = results / "base/6_final.sdc"
        spefs = {corner: results / f"base/5_2_route_extracted_{corner}.spef" for corner in corners}
        flow_sdc = args.flow_sdc or "written"
    else:
        corners = ["fast"]
        odb = results / "eco/6_final.odb"
        written = results / "eco/6_final.sdc"
        spefs = {"fast": build / "flow/objects/ihp-sg13g2/rfe/eco/final_fast.spef"}
        flow_sdc = args.flow_sdc or "constraints"
    if args.spef_fast:
        spefs["fast"] = Path(args.spef_fast)
    if args.spef_slow:
        spefs["slow"] = Path(args.spef_slow)
    flow = {"HOLD_VIEW": "flow", "HOLD_ODB": str(existing(odb)), "HOLD_CORNERS": " ".join(corners),
            "HOLD_SDC_ORDER": args.sdc_order,
            "HOLD_SDC": str(existing(written if flow_sdc == "written" else run / "main/constraints/rfe.sdc"))}
    for corner in corners:
        if corner not in libs:
            fail(f"no {corner}-corner Liberty in the routed stage's log")
        flow[f"HOLD_LIBS_{corner.upper()}"] = " ".join(libs[corner])
        flow[f"HOLD_SPEF_{corner.upper()}"] = str(existing(spefs[corner]))
    jobs["flow"] = flow
    return jobs, figures


def slack_text(view, endpoint):
    if endpoint not in view["slack"]:
        return "untimed"
    return f"{view['slack'][endpoint][0]:+.4f}"


def table(args, jobs, views):
    signoff = [views[f"signoff_{mode}"] for mode in MODES]
    flow = views["flow"]
    endpoints = set()
    for view in views.values():
        endpoints.update(view["slack"])
    worst = sorted(endpoints, key=lambda end: (min(view["slack"][end][0] for view in views.values()
                                                   if end in view["slack"]), end))[:args.count]
    lines = [f"database {args.database} of {args.run}, hold at the fast corner",
             f"flow view: {flow['label']}, corners loaded: {jobs['flow']['HOLD_CORNERS']}",
             *[f"  {key.lower().removeprefix('hold_')}: {value}" for key, value in jobs["flow"].items()
               if key in ("HOLD_ODB", "HOLD_SDC", "HOLD_SPEF_SLOW", "HOLD_SPEF_FAST")],
             *[f"sign-off view: {views[f'signoff_{mode}']['label']}" for mode in MODES],
             "", "reference registers of the port budgets (clock arrival at the fast corner, ns)"]
    rows = [("view", "clock", "register", "source", "early", "late")]
    for name, view in views.items():
        for clock, pin, how, early, late in view["references"]:
            rows.append((name, clock, pin, how, "-" if early is None else f"{early:.4f}", "-" if late is None else f"{late:.4f}"))
    lines += format_rows(rows)
    lines += ["", f"the {args.count} worst hold endpoints by the lowest slack of the three views (ns)"]
    rows = [("endpoint", "start point", "check", "signoff func", "signoff shift", "flow", "flow - func")]
    for end in worst:
        owner = next(view for view in signoff + [flow] if end in view["slack"])
        start = owner["slack"][end][1]
        if end in flow["slack"] and flow["slack"][end][1] != start:
            start += f" (flow: {flow['slack'][end][1]})"
        difference = "-"
        if end in flow["slack"] and end in signoff[0]["slack"]:
            difference = f"{flow['slack'][end][0] - signoff[0]['slack'][end][0]:+.4f}"
        rows.append((end, start, owner["slack"][end][2], slack_text(signoff[0], end), slack_text(signoff[1], end),
                     slack_text(flow, end), difference))
    lines += format_rows(rows)
    lines += ["", "worst hold slack (ns) and timed endpoints"]
    rows = [("view", "worst", "endpoints")]
    for name, view in views.items():
        rows.append((name, f"{view['worst']:+.4f}", str(len(view["slack"]))))
    lines += format_rows(rows)
    return "\n".join(lines) + "\n"


def format_rows(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="run directory holding main/ and build/")
    parser.add_argument("database", choices=["base", "eco"])
    parser.add_argument("out", help="directory for the table and the sessions' files")
    parser.add_argument("--flow-sdc", choices=["written", "constraints"],
                        help="flow view reads the stage's written SDC or constraints/rfe.sdc "
                             "(default written for base, constraints for eco)")
    parser.add_argument("--sdc-order", choices=["before", "after"], default="before",
                        help="flow view reads its SDC before or after the SPEF")
    parser.add_argument("--spef-fast")
    parser.add_argument("--spef-slow")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--name", help="file name of the table, without .txt")
    args = parser.parse_args()

    out = Path(args.out)
    jobs, figures = sessions_for(args)
    sessions = out / "sessions" / (args.name or args.database)
    sessions.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=2) as pool:
        futures = {name: pool.submit(run_session, name, env, sessions) for name, env in jobs.items()}
        views = {name: future.result() for name, future in futures.items()}
    views = {**figures, **views}
    text = table(args, jobs, views)
    (out / f"{args.name or 'hold_' + args.database}.txt").write_text(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
