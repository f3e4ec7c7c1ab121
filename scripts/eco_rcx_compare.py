#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from pathlib import Path


def fail(message):
    print(f"eco_rcx_compare: FAIL, {message}", flush=True)
    sys.exit(1)


def net_caps(path):
    """Total capacitance of every net in a SPEF file, by net name, in fF."""
    if not path.is_file():
        fail(f"{path} not found")
    names = {}
    caps = {}
    unit = None
    in_map = False
    with path.open() as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"FF": 1.0, "PF": 1e3}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                key, _, name = line.strip().partition(" ")
                if re.fullmatch(r"\*\d+", key):
                    names[key] = name
                elif not line.strip():
                    in_map = False
            elif line.startswith("*D_NET"):
                in_map = False
                _, key, total = line.split()[:3]
                caps[names.get(key, key)] = float(total)
    if unit is None or not caps:
        fail(f"{path} has no *C_UNIT or no *D_NET")
    return {name: value * unit for name, value in caps.items()}


parser = argparse.ArgumentParser()
parser.add_argument("kit", type=Path, help="SPEF extracted with the kit's rules")
parser.add_argument("updated", type=Path, help="SPEF of the same database with the updated rules")
parser.add_argument("--scale", type=float, default=1.12)
parser.add_argument("--net", help="net to print (default: the one with the most capacitance)")
parser.add_argument("--tolerance", type=float, default=0.002)
args = parser.parse_args()

kit = net_caps(args.kit)
updated = net_caps(args.updated)
if set(kit) != set(updated):
    fail(f"the two files hold different nets ({len(kit)} and {len(updated)})")

# nets under 0.5 fF round too coarsely in the file to show the factor
ratios = {name: updated[name] / kit[name] for name in kit if kit[name] >= 0.5}
net = args.net or max(kit, key=kit.get)
if net not in kit:
    fail(f"net {net} not in {args.kit}")
print(f"eco_rcx_compare: net {net}: {kit[net]:.3f} fF with the kit's rules, {updated[net]:.3f} fF updated, "
      f"ratio {updated[net] / kit[net]:.4f}")
values = sorted(ratios.values())
print(f"eco_rcx_compare: {len(values)} nets of 0.5 fF or more: ratio median {statistics.median(values):.4f}, "
      f"least {values[0]:.4f}, most {values[-1]:.4f}")
outside = [name for name, ratio in ratios.items() if abs(ratio - args.scale) > args.tolerance]
for name in sorted(outside, key=lambda name: abs(ratios[name] - args.scale), reverse=True)[:10]:
    print(f"eco_rcx_compare: outside: {name} {kit[name]:.3f} -> {updated[name]:.3f} fF, ratio {ratios[name]:.4f}")
if abs(updated[net] / kit[net] - args.scale) > args.tolerance or outside:
    fail(f"{len(outside)} nets off the factor {args.scale} by more than {args.tolerance}")
print(f"eco_rcx_compare: pass, every net scales by {args.scale} within {args.tolerance}")
