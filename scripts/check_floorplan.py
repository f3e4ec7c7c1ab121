#!/usr/bin/env python3
"""Holds a placed rfe database and the flow settings to the floorplan and scan targets."""

import argparse
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

UTILIZATION = (0.50, 0.54)
ASPECT = (1.55, 1.65)
DIE = (2447.52, 1542.24)
DIE_AREA_MAX = 3774700
WEST_PORTS = ("cmd_", "reg_", "clk_", "rst_", "scan_", "test_")
EAST_PORTS = ("vid_",)
CHAINS = 9
REG_CHAIN = 8

DUMP = r"""
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(CHECK_JSON) w]
proc um {value} { return [format %.3f [expr {$value / double($::dbu)}]] }
proc box {b} { return "\[[um [$b xMin]], [um [$b yMin]], [um [$b xMax]], [um [$b yMax]]\]" }
set ::dbu $dbu
puts $out "{"
puts $out "\"die\": [box [$block getDieArea]], \"core\": [box [$block getCoreArea]],"

# cells
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set shapes {}
            foreach shape [$iterm getGeometries] {
                lassign $shape layer rect
                if {[$layer getName] eq "Metal4"} { lappend shapes [box $rect] }
            }
            lappend pins "\"[[$iterm getMTerm] getName]\": \[[join $shapes ,]\]"
        }
        lappend macros "{\"name\": \"[string map {\\ {}} [$inst getName]]\", \"master\": \"[$master getName]\", \"orient\": \"[$inst getOrient]\", \"status\": \"[$inst getPlacementStatus]\", \"box\": [box [$inst getBBox]], \"supply_pins\": {[join $pins ,]}}"
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
}
puts $out "\"cell_area\": $cell_area, \"macros\": \[[join $macros ,]\],"

# placement blockages
set blockages {}
foreach blockage [$block getBlockages] {
    lappend blockages "{\"box\": [box [$blockage getBBox]], \"soft\": [expr {[$blockage isSoft] ? "true" : "false"}], \"max_density\": [$blockage getMaxDensity]}"
}
puts $out "\"blockages\": \[[join $blockages ,]\],"

# pins
set pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach b [$bpin getBoxes] {
            lappend pins "{\"name\": \"[$bterm getName]\", \"net\": \"[[$bterm getNet] getName]\", \"layer\": \"[[$b getTechLayer] getName]\", \"box\": [box $b]}"
        }
    }
}
puts $out "\"pins\": \[[join $pins ,]\],"

# supply wiring by layer, and the vias from Metal4 up
set layers {}
set vias {}
set metal5 {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach b [$wire getWires] {
            if {[$b isVia]} {
                set via [$b getBlockVia]
                if {$via eq "NULL"} { set via [$b getTechVia] }
                lappend layers "\"[[$via getTopLayer] getName]\""
                if {[[$via getBottomLayer] getName] eq "Metal4"} {
                    lappend vias "{\"net\": \"[$net getName]\", \"box\": [box $b]}"
                }
            } else {
                lappend layers "\"[[$b getTechLayer] getName]\""
                if {[[$b getTechLayer] getName] eq "Metal5" && [$b getDY] >= $dbu && [$b getDX] > 10 * [$b getDY]} {
                    lappend metal5 "{\"net\": \"[$net getName]\", \"box\": [box $b]}"
                }
            }
        }
    }
}
puts $out "\"supply_layers\": \[[join [lsort -unique $layers] ,]\], \"metal4_vias\": \[[join $vias ,]\], \"metal5_straps\": \[[join $metal5 ,]\],"

# scan chains from each scan_in to its scan_out, with the clock port behind each flop
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach it [$net getITerms] { if {[$it isOutputSignal]} { set driver $it } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next ""
        foreach pin {A CLK} { if {[$inst findITerm $pin] ne "NULL"} { set next [$inst findITerm $pin]; break } }
        if {$next eq ""} { return "" }
        set net [$next getNet]
    }
    return ""
}
proc through_buffers {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set next ""
        foreach it [$net getITerms] {
            if {[$it isInputSignal] && [string match sg13g2_buf_* [[[$it getInst] getMaster] getName]]} {
                set next [[[$it getInst] findITerm X] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} { return $net }
        set net $next
    }
    return $net
}
set chains {}
for {set chain 0} {$chain < 9} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set flops {}
    set net [through_buffers [$bterm getNet]]
    set seen {}
    while {1} {
        set hop ""
        set nets [list $net]
        for {set depth 0} {$depth < 8 && $hop eq "" && [llength $nets]} {incr depth} {
            set next {}
            foreach n $nets {
                foreach it [$n getITerms] {
                    if {![$it isInputSignal]} continue
                    set name [[$it getMTerm] getName]
                    set load [$it getInst]
                    if {$name eq "SCD"} { set hop $load }
                    if {[string match sg13g2_buf_* [[$load getMaster] getName]]} { lappend next [[$load findITerm X] getNet] }
                }
            }
            set nets $next
        }
        if {$hop eq "" || [dict exists $seen [$hop getName]]} break
        dict set seen [$hop getName] 1
        set q [[$hop findITerm Q] getNet]
        set loads 0
        set d_load 0
        foreach it [$q getITerms] {
            if {[$it isInputSignal]} {
                incr loads
                if {[[$it getMTerm] getName] eq "D"} { incr d_load }
            }
        }
        set first [expr {$loads == 2 && $d_load == 1 ? 1 : 0}]
        lappend flops "\[\"[string map {\\ {}} [$hop getName]]\", \"[clock_port [$hop findITerm CLK]]\", $first\]"
        set net $q
    }
    set back [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set ends 0
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$back eq $net} { set ends 1; break }
        set driver ""
        foreach it [$back getITerms] { if {[$it isOutputSignal]} { set driver [$it getInst] } }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
        set back [[$driver findITerm A] getNet]
    }
    lappend chains "{\"flops\": \[[join $flops ,]\], \"reaches_scan_out\": $ends}"
}
set scan_total 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_total }
}
puts $out "\"chains\": \[[join $chains ,]\], \"scan_flops\": $scan_total"
puts $out "}"
close $out
"""


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="placed database")
    parser.add_argument("--plan", required=True, help="floorplan.json written by the floorplan generator")
    parser.add_argument("--config", default=str(ROOT / "flow" / "config.mk"))
    args = parser.parse_args()

    failures = []
    plan = json.loads(Path(args.plan).read_text())
    with tempfile.TemporaryDirectory() as scratch:
        script = Path(scratch) / "dump.tcl"
        script.write_text(DUMP)
        dump = Path(scratch) / "dump.json"
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                             env={"CHECK_ODB": str(Path(args.odb).resolve()), "CHECK_JSON": str(dump),
                                  "PATH": "/usr/local/bin:/usr/bin:/bin"},
                             capture_output=True, text=True, timeout=900)
        if run.returncode != 0 or not dump.exists():
            print(run.stdout[-3000:], run.stderr[-3000:])
            print("check_floorplan: FAIL, the database could not be read")
            return 1
        facts = json.loads(dump.read_text())

    def check(condition, message):
        print(("  ok    " if condition else "  FAIL  ") + message)
        if not condition:
            failures.append(message)

    # outline and utilization
    core = facts["core"]
    width, height = core[2] - core[0], core[3] - core[1]
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in facts["macros"])
    start = (plan["cell_area_um2"] + plan["macro_area_um2"]) / (width * height)
    placed = (facts["cell_area"] + macro_area) / (width * height)
    die = facts["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    check(abs(die_width - DIE[0]) < 0.001 and abs(die_height - DIE[1]) < 0.001,
          f"die {die_width:.2f} x {die_height:.2f} um, fixed outline {DIE[0]:.2f} x {DIE[1]:.2f} um")
    check(die_width * die_height <= DIE_AREA_MAX, f"die area {die_width * die_height:,.0f} um2, at most {DIE_AREA_MAX:,} um2")
    check(ASPECT[0] <= width / height <= ASPECT[1], f"core {width:.1f} x {height:.1f} um, aspect {width / height:.3f}")
    check(UTILIZATION[0] <= start <= UTILIZATION[1], f"starting utilization {100 * start:.1f}% (placed {100 * placed:.1f}%)")

    # macros: orientation, pins facing their channel or the logic below, keep-outs
    planned = {m["name"]: m for m in plan["macros"]}
    check(len(facts["macros"]) == 10, f"{len(facts['macros'])} macros")
    for macro in facts["macros"]:
        want = planned.get(macro["name"])
        if not want:
            check(False, f"{macro['name']} is not in the floorplan plan")
            continue
        where = [round(v, 2) for v in macro["box"][:2]]
        check(macro["orient"] == want["orient"] and abs(where[0] - want["x"]) < 0.01 and abs(where[1] - want["y"]) < 0.01
              and macro["status"] in ("FIRM", "LOCKED", "COVER"),
              f"{macro['name']} {macro['orient']} at {where}, pins {want['pins']}")
        halo = want["halo"]
        covered = any(b["box"][0] <= halo[0] + 0.01 and b["box"][1] <= halo[1] + 0.01 and
                      b["box"][2] >= halo[2] - 0.01 and b["box"][3] >= halo[3] - 0.01 and not b["soft"]
                      for b in facts["blockages"])
        check(covered, f"{macro['name']} keep-out {halo}")
        for pin, shapes in macro["supply_pins"].items():
            reached = sum(1 for shape in shapes if any(overlaps(shape, via["box"]) for via in facts["metal4_vias"]))
            check(reached > 0, f"{macro['name']} {pin}: Metal5 straps reach {reached} of {len(shapes)} Metal4 pins")
    for channel in plan["channels"]:
        box = channel["box"]
        check(any(b["soft"] and box[0] <= b["box"][0] and b["box"][2] <= box[2] and box[1] <= b["box"][1] and b["box"][3] <= box[3]
                  for b in facts["blockages"]), f"pair {channel['pair']} channel blockage")

    # pins on their edges
    die = facts["die"]
    supply_pins = [p for p in facts["pins"] if p["name"] in ("VDD", "VSS")]
    check(supply_pins and all(p["layer"] == "TopMetal1" for p in supply_pins),
          f"{len(supply_pins)} supply pins, all on TopMetal1")
    for pin in facts["pins"]:
        name, box = pin["name"], pin["box"]
        if name in ("VDD", "VSS"):
            continue
        if name.startswith(EAST_PORTS):
            check(abs(box[2] - die[2]) < 0.01, f"{name} on the east edge")
        elif name.startswith(WEST_PORTS):
            if abs(box[0] - die[0]) >= 0.01:
                check(False, f"{name} on the west edge")
        else:
            check(False, f"{name} belongs to no edge of the pin plan")
    check(all(abs(p["box"][0] - die[0]) < 0.01 for p in facts["pins"] if p["name"].startswith(WEST_PORTS)),
          f"{sum(1 for p in facts['pins'] if p['name'].startswith(WEST_PORTS))} ports on the west edge")

    # layers
    flow = settings(args.config)
    check(flow.get("MAX_ROUTING_LAYER") == "Metal5", f"signal routing up to {flow.get('MAX_ROUTING_LAYER')}")
    check(flow.get("MIN_ROUTING_LAYER") in ("Metal1", "Metal2"), f"signal routing from {flow.get('MIN_ROUTING_LAYER')}")
    check("TopMetal2" not in facts["supply_layers"], f"supply wiring on {', '.join(facts['supply_layers'])}")

    # Metal5 straps of the core grid over the logic, outside every macro
    def over_macro(strap):
        x0, y0, x1, y1 = strap["box"]
        return any(x0 < m["box"][2] and m["box"][0] < x1 and y0 < m["box"][3] and m["box"][1] < y1 for m in facts["macros"])
    logic_straps = [strap for strap in facts["metal5_straps"] if not over_macro(strap)]
    for net in ("VDD", "VSS"):
        count = sum(1 for strap in logic_straps if strap["net"] == net)
        check(count >= 10, f"{count} {net} Metal5 straps of the core grid over the logic")
    check(all(p["layer"] != "TopMetal2" for p in facts["pins"]), "no pin on TopMetal2")

    # scan chains
    chains = facts["chains"]
    on_chains = sum(len(c["flops"]) for c in chains)
    check(on_chains == facts["scan_flops"] and on_chains > 0, f"{on_chains} of {facts['scan_flops']} scan flops on the chains")
    for index, chain in enumerate(chains):
        clocks = sorted({clock for _, clock, _ in chain["flops"]})
        want = "clk_reg" if index == REG_CHAIN else "clk_core"
        check(clocks == [want], f"chain {index}: {len(chain['flops'])} flops on {', '.join(clocks) or 'no clock'}")
        check(chain["reaches_scan_out"], f"chain {index} ends on scan_out[{index}]")
        check(bool(chain["flops"]) and not chain["flops"][-1][2], f"chain {index} does not end on a synchronizer's first stage")

    print(f"check_floorplan: {'PASS' if not failures else 'FAIL'}, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
