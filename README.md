# Griselinia-RFE

Griselinia-RFE (`rfe`) is the pattern and trapezoid fill engine of an office
printer controller. It steps the edges of trapezoid commands from the
display-list interpreter into one span per line, fills the spans with a brush,
tile and halftone mask under any ROP3 code into a two-buffer band memory of
eight 512x64 SRAMs, and drains finished 16-line bands of 8,192 pixels to the
video formatter. It is built flat for 115.2 MHz on IHP SG13G2, with ten SRAM
macros and 35,246 standard cells (run r36). The frozen database on the kit as
released and the ECO database on the kit's late release share one die of
2,447.52 x 1,542.24 um and the same macros, pins and pin order.

![routed layout of run r36, one colour a unit](runs/layout_routed.png)

## Targets and measured results

The current release is 1.1 (commit bc919c3, run r29; its figures are in the
release notes). The table gives the latest full run, r36, a `make signoff
SIGNOFF_ARGS=--record` of 28d629e from a clean checkout; run r37 of the same
commit, side by side, gave byte-identical frozen databases and the same
figures (record in `runs/`). Both databases pass sign-off, and two ECO
checks miss (bold, listed in `signoff/pending`), so r36 is not a release. Timing uses sign-off's extraction
(capacitance times 1.12 at slow and 0.88 at fast, the late kit's rules for the
ECO database), which the own clock and port scripts read too, keeping 0.03 ns
inside each window.

| Target (specification) | Limit | Frozen database (r36, 28d629e) | ECO database (r36, 28d629e) |
| --- | --- | --- | --- |
| power on the sustained workload, typical corner | <= 42 mW | 38.65 mW (clock network 10.22, sequential 14.50, SRAM 10.83, combinational 3.10) | 39.56 mW (10.55, 14.65, 10.83, 3.52) |
| clk_core setup, slow corner (1.08 V, 125 C), 5% OCV, 0.26 ns uncertainty | 8.68 ns, slack >= 0 | +0.629 ns func, +3.523 ns shift (typical +2.175, fast +2.914) | +0.547 ns func, +4.499 shift (typical +2.042, fast +2.838) |
| hold at slow, typical and fast, 0.05 ns uncertainty | slack >= 0 | +0.172, +0.102, +0.043 ns, both modes | +0.185, +0.109, +0.051 ns, both modes |
| electrical: slew, capacitance (SRAM data out 64 fF), fanout 8 | none over | none over in any mode or corner, worst 290.1 fF of 300 fF, SRAM input slew 0.567 of 0.595 ns | none over, SRAM input slew 0.542 of 0.595 ns |
| clk_core insertion delay and register skew | <= 3.0 ns and <= 0.6 ns | 2.850 and 0.476 ns slow, 1.798 and 0.300 typical, 1.235 and 0.221 fast | 2.898 and 0.465 ns slow, 1.835 and 0.298 typical, 1.258 and 0.218 fast |
| port register arrival, and against the register mean, slow | 2.6 to 3.0 ns, within 0.4 ns | 2.695 to 2.850 ns, +0.125 to +0.280 ns | 2.753 to 2.898 ns, +0.110 to +0.255 ns |
| SRAM clock lead over each pair's registers, slow | 1.0 to 1.3 ns | pair 0 1.136 to 1.229, pair 1 1.109 to 1.248, pair 2 1.070 to 1.202, pair 3 1.087 to 1.213 ns | pair 0 1.086 to 1.186, pair 1 1.131 to 1.270, pair 2 1.110 to 1.238, pair 3 1.134 to 1.243 ns |
| port hold against the neighbours' 3.0 ns trees | slack >= 0 | command +0.333, video +0.329 at slow, +0.055 and +0.093 at fast | +0.688 and +0.392 at slow, +0.265 and +0.129 at fast (`make eco-checks`) |
| clock-pin slew, typical | <= 150 ps | 111 ps | **123 ps, inside the limit but 0.003 ns short of the 0.03 ns margin (open)** |
| command and video link budgets (3.5 and 4.3 ns, video 40 fF), register port (20 ns each way) | met | sdc check passes | sdc check passes |
| hold buffers | < 8% of cell area | 227, 0.62% | 0.45% of cell area |
| banned cells of the late kit | none on the ECO database | present, as the kit then allowed | **6 `sg13g2_dlygate4sd3_1` from the routing round's hold repair (open; fixed in the script since, not yet run)** |
| outline, macros, pins, pin order | die at most 3,774,700 um², unchanged by the ECO | 2,447.52 x 1,542.24 um, 3,774,663 um² (fixed) | unchanged (sign-off's frozen check, `make eco-macros`) |
| core aspect, starting utilization | 1.6:1, 52% | 1.597, 51.75% (52.7% after routing) | 53.4% after the ECO |
| pin sides | cmd, reg, clocks, resets, scan west, vid east | every pin in its planned place | pin-order check |
| layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | routing and grid checks pass | same |
| static IR drop per rail | <= 3% | 0.135% (1.62 mV) VDD, 0.079% VSS | 0.139% (1.67 mV) VDD, 0.083% VSS |
| DRC and LVS | no marker | pass (main and extra rules), no router marker, no antenna violation | pass |
| equivalence | equivalent | RTL to netlist passes (4,982 registers, 101 outputs) | ECO netlist to frozen netlist passes |
| size and standard-cell area | about 31,000 instances (estimate), ten SRAMs | 35,246 standard cells, 599,979 um², 6.1% less than release 1.1 (logic 22,377, scan flops 4,982, clock tree 1,467, timing repair 4,709, hold 227, ties 1,310, diodes 174) | 35,691 standard cells, 624,360 um², 5.9% less than release 1.1 |
| long-span rate, drain active and idle | >= 750 and >= 1000 permille | 750 and 1000 | 750 and 1000 |
| bench, coverage, mutants, gate simulation | pass, 90% lines and branches | pass, 100% lines and branches, mutants 100%, control 95% | pass |

## Releases and status

Release 1.0 is commit 1eb6cac, on run r17's databases. Release 1.1 (power
recovery) is commit bc919c3, on run r29's databases, and lists one margin
(`eco-clock`, typical clock-pin slew 136 ps against the 120 ps aim). Release
1.2 (hand-off hardening and area recovery) is not made. Run r36 gave
`SIGNOFF PASS` for both databases, and `signoff run --release` passed on
both in a checkout of 5e1e3b7 holding them. Every own check passed on the
frozen database, and the view and pin-order checks passed on both. Its ECO
database, however, holds six banned delay cells (`eco-banned`) and misses the
clock-pin slew margin by 3 ps (`eco-clock`). The script fix for the first is
committed and has had no full run. The release notes (`doc/releases.rst`)
give each release's changes, runs and results; releases 1.0 and 1.1 rebuild
from their own commits.

## Known weaknesses

- Extraction reads the tree up to 0.11 ns off its placement estimate by
  branch (r23, r24). The trims and the routed lead round absorb this, and in
  r36 the earliest port register is 0.065 ns above its margin.
- The flow's own mode holds the command and video outputs 0.3 ns later than
  the link budgets, against the neighbours' later trees, so the routed
  repair reads `cmd_ready`'s hold at fast at -0.005 ns (r36) where sign-off
  reads +0.296 ns. The whole difference is that guard; every other hold
  endpoint agrees with sign-off to 0.001 ns.
- The global-route stage's database of run r34 differed from r35's in 817
  bytes that hold no instance, net, pin or guide; the cause was not traced,
  and r35, r36 and r37 wrote the same file.
- About 100 hold buffers on scan hops have more slack on the routed wires
  than their own delay, and 1,016 repeaters serve `scan_en`; neither was
  recovered (run record "r34 to r37").
- The `--seed 3` mutant draw fails its 85% bar on the 1.1 RTL (25 of 30), as
  two equivalence proofs run out of time (the default draw passes). One
  mutant (`take` inverted for the bridge's `addr_q`) survives in sign-off's
  flat mutant netlists, and a bound assertion catches it on the RTL.
- The spine units (issue, ROP, drain) sit in the north band, not between the
  columns, because the placer's region support diverged here (run r08).
- The register bridge's reset rules need `clk_core` faster than twice
  `clk_reg`, which holds in functional operation only.
- The issue stage's candidate register (212 flops, 0.97 mW in r20) is left
  ungated, because its enable is on in most cycles.

## Building and checking

Tools the project needs: the `signoff` command (the project's sign-off),
Verilator, Yosys with its built-in `read_slang`, OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), the IHP SG13G2 PDK (`PDK_ROOT`), Icarus
Verilog, KLayout with its Python module, Python 3 with pytest, and rumur.
`.ci/run` installs make, python3, rsync and pytest, checks for the tools and
runs the test command, `make ci`. `build/` holds every generated file, never
committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: reference-model checks, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database and the floorplan check (about 8 minutes) |
| `make cases`, `make model` | regenerates the bench's cases in `tests/cases/` from the reference model, and runs the two Murphi models (outside CI) |
| `make place` | synthesis, floorplan, power grid and global placement |
| `make signoff` | the frozen flow to GDS from a clean build, `signoff run` and the own checks (about 90 minutes on eight threads), then the ECO with its sign-off and checks (about 90 minutes more), with `SIGNOFF_ARGS=--record` writing `runs/signoff.csv` |
| `make signoff-eco`, `make own-checks`, `make own-bad-inputs` | the ECO part of `make signoff` on a built frozen database, the own checks on a finished database, and each own check on a bad input, which it must fail |
| `make kit-update`, `make eco`, `make eco-checks`, `make eco-bad-inputs` | the updated kit under `build/` from the installed kit, the ECO stages, and the ECO's own checks (port timing against the neighbours among them) on good and bad inputs |
| `make tree-power`, `make gating-figures` | a built tree's power on the placement estimate (`TREE_ODB`, `TREE_ACTIVITY`), and gated and ungated flops by unit from sign-off's power table |
| `make views`, `make views-check`, `make views-bad-inputs` | hand-off views of both databases into `build/views/` (GDS, LEF abstract, Liberty at slow, typical and fast, netlist, SPEF at each corner, SDC of each mode), compared with the block and checked on bad inputs |
| `make pin-order`, `make pin-order-check` | writes the pin order for the neighbours, and holds it to each database |

`doc/` holds the specification, Interface, Integration notes, Pin order, Flow,
floorplan and constraints, Late kit update and ECO, Own checks, Verification,
Reference model and test cases, Protocol models, Design review and Release
notes. `runs/index.rst` lists the runs and their records.
