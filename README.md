# Griselinia-RFE

Griselinia-RFE (`rfe`) is the pattern and trapezoid fill engine of an office
printer controller. It steps the edges of trapezoid commands from the
display-list interpreter into one span per line, fills the spans with a brush,
tile and halftone mask under any ROP3 code into a two-buffer band memory of
eight 512x64 SRAMs, and drains finished 16-line bands of 8,192 pixels to the
video formatter. It is built flat for 115.2 MHz on IHP SG13G2, with ten SRAM
macros and 40,486 standard cells (run r29). The frozen database on the kit as
released and the ECO database on the kit's late release share one die of
2,447.52 x 1,542.24 um and the same macros, pins and pin order.

![routed layout of run r29, one colour a unit](runs/layout_routed.png)

## Targets and measured results

The current release is 1.1, commit bc919c3, whose flow, RTL and constraints
are those of 17588d0. Every figure comes from run r29, a `make signoff
SIGNOFF_ARGS=--record` of 17588d0 from a clean checkout (record in `runs/`).
Timing uses sign-off's extraction (capacitance times 1.12 at slow and 0.88 at
fast, the late kit's rules for the ECO database), which the own clock and
port scripts read too, keeping 0.03 ns inside each window.

| Target (specification) | Limit | Frozen database (r29, 17588d0) | ECO database (r29, 17588d0) |
| --- | --- | --- | --- |
| power on the sustained workload, typical corner | <= 42 mW | 38.94 mW (clock network 10.52, sequential 14.50, SRAM 10.83, combinational 3.08) | 39.87 mW (10.87, 14.66, 10.83, 3.50) |
| clk_core setup, slow corner (1.08 V, 125 C), 5% OCV, 0.26 ns uncertainty | 8.68 ns, slack >= 0 | +0.378 ns func, +4.133 ns shift (typical +2.184, fast +2.914) | +0.606 ns func, +4.733 shift (typical +2.104, fast +2.867) |
| hold at slow, typical and fast, 0.05 ns uncertainty | slack >= 0 | +0.116, +0.060, +0.014 ns, both modes | +0.076, +0.047, +0.007 ns, both modes |
| electrical: slew, capacitance (SRAM data out 64 fF), fanout 8 | none over | none over in any mode or corner, worst 291.7 fF of 300 fF, SRAM input slew 0.555 of 0.595 ns | none over, worst 283.6 fF of 300 fF, SRAM input slew 0.570 of 0.595 ns |
| clk_core insertion delay and register skew | <= 3.0 ns and <= 0.6 ns | 2.819 and 0.457 ns slow, 1.770 and 0.280 typical, 1.213 and 0.206 fast | 2.856 and 0.447 ns slow, 1.816 and 0.294 typical, 1.233 and 0.207 fast |
| port register arrival, and against the register mean, slow | 2.6 to 3.0 ns, within 0.4 ns | 2.658 to 2.819 ns, +0.146 to +0.307 ns | 2.704 to 2.856 ns, +0.141 to +0.292 ns |
| SRAM clock lead over each pair's registers, slow | 1.0 to 1.3 ns | pair 0 1.072 to 1.241, pair 1 1.130 to 1.263, pair 2 1.090 to 1.164, pair 3 1.100 to 1.239 ns | pair 0 1.080 to 1.247, pair 1 1.057 to 1.205, pair 2 1.127 to 1.198, pair 3 1.078 to 1.248 ns |
| port hold against the neighbours' 3.0 ns trees | slack >= 0 | command +0.347, video +0.422 at slow, +0.064 and +0.116 at fast | +0.420 and +0.380 at slow, +0.105 and +0.126 at fast (`make eco-checks`) |
| clock-pin slew, typical | <= 150 ps | 111.6 ps | **136.3 ps, inside the limit but 0.014 ns short of the 0.03 ns margin (open)** |
| command and video link budgets (3.5 and 4.3 ns, video 40 fF), register port (20 ns each way) | met | sdc check passes | sdc check passes |
| hold buffers | < 8% of cell area | 272, 0.70% | 0.64% of cell area |
| banned cells of the late kit | none on the ECO database | present, as the kit then allowed | 0 (12,068 on the frozen database) |
| outline, macros, pins, pin order | die at most 3,774,700 um², unchanged by the ECO | 2,447.52 x 1,542.24 um, 3,774,663 um² (fixed) | unchanged (sign-off's frozen check, `make eco-macros`) |
| core aspect, starting utilization | 1.6:1, 52% | 1.597, 51.75% (53.8% after routing) | 54.4% after the ECO |
| pin sides | cmd, reg, clocks, resets, scan west, vid east | every pin in its planned place | pin-order check |
| layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | routing and grid checks pass | same |
| static IR drop per rail | <= 3% | 0.132% (1.59 mV) VDD, 0.078% VSS | 0.136% (1.63 mV) VDD, 0.080% VSS |
| DRC and LVS | no marker | pass (main and extra rules), no router marker, no antenna violation | pass |
| equivalence | equivalent | RTL to netlist passes (4,982 registers, 101 outputs) | ECO netlist to frozen netlist passes |
| size | about 31,000 instances (estimate), ten SRAMs | 40,486 standard cells (logic 22,377, scan flops 4,982, clock tree 1,556, timing repair 4,694, hold 272, ties 6,426, diodes 179) | 41,017 standard cells |
| long-span rate, drain active and idle | >= 750 and >= 1000 permille | 750 and 1000 | 750 and 1000 |
| bench, coverage, mutants, gate simulation | pass, 90% lines and branches | pass, 100% lines and branches, mutants 100%, control 95% | pass |

## Releases and status

Release 1.0 is commit 1eb6cac, on run r17's databases, which passed sign-off
and every own check. Release 1.1 (power recovery) is commit bc919c3, on run
r29's databases, which passed `signoff run --release`, the view checks, every
own check and every ECO check but `eco-clock`. The release notes
(`doc/releases.rst`) give each release's changes, runs and results.

**Release 1.2: in preparation, not yet made.**

Release 1.1 lists one miss, `eco-clock`, so its ECO database is not signed
off in full. Its typical clock-pin slew is 136.3 ps at
`u_band.g_pair[1].write_data[40]$_DFF_P_/CLK`, inside sign-off's 150 ps but
over the 120 ps that the own clock figures' margin asks (frozen database
111.6 ps), because the ECO's rerouting gave an `sg13g2_buf_4` launch trim's
net across bank 1 83% more wire. The last full run (r33, commit 4ebc230) read
the slew at 0.116 ns but missed pair 0's earliest SRAM lead (1.024 ns against
the 1.03 ns margin), because the ECO's routing round resized a leaf driver
after choosing the lead edit. Since commit ed1c07e the round resizes first
and `signoff/pending` is empty, but no full run has used that commit yet.

## Known weaknesses

- Sign-off's ECO hold slack at fast is thin (+0.007 ns in release 1.1, +0.0004
  in r32, +0.001 in r33), and r31's ECO failed by 0.008 ns from `scan_in[1]`.
- Extraction reads the tree up to 0.11 ns off its placement estimate by
  branch (r23, r24). The trims and the routed lead round absorb this, and in
  r29 the earliest port register is 0.028 ns above its margin.
- In r29 the routed repair read `cmd_ready`'s hold at fast at -0.010 ns, where
  sign-off read every output at +0.162 ns or more. This was not looked into.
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
