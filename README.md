# Griselinia-RFE

Griselinia-RFE (`rfe`) is the pattern and trapezoid fill engine of an office
printer controller. It steps the edges of trapezoid commands from the
display-list interpreter into one span per line, fills the spans with a brush,
tile and halftone mask under any ROP3 code into a two-buffer band memory of
eight 512x64 SRAMs, and drains finished 16-line bands of 8,192 pixels to the
video formatter. It is built flat for 115.2 MHz on IHP SG13G2, with ten SRAM
macros and 35,374 standard cells (run r44). The frozen database on the kit as
released and the ECO database on the kit's late release share one die of
2,447.52 x 1,542.24 um and the same macros, pins and pin order.

![routed layout of run r44, one colour a unit](runs/layout_routed.png)

## Targets and measured results

The current release is 1.1 (commit bc919c3, run r29; its figures are in the
release notes). The frozen column gives run r44, `make signoff
SIGNOFF_ARGS=--record` of commit fd68a9f from an empty build folder. The ECO
column gives run r45, `make signoff-eco SIGNOFF_ARGS=--record` of the same
commit on r44's frozen database (record "r44 and r45" in `runs/`). Sign-off
reads `SIGNOFF PASS` for both, every own check passes on both databases,
and `signoff/pending` is empty. Timing uses sign-off's extraction
(capacitance times 1.12 at slow and 0.88 at fast, the late kit's rules for
the ECO database), which the own clock and port scripts read too, keeping
0.03 ns inside each window.

| Target (specification) | Limit | Frozen database (r44, fd68a9f) | ECO database (r45, fd68a9f) |
| --- | --- | --- | --- |
| power on the sustained workload, typical corner | <= 42 mW | 39.01 mW (clock network 10.53, sequential 14.52, SRAM 10.83, combinational 3.12) | 40.01 mW (10.92, 14.66, 10.83, 3.59) |
| clk_core setup, slow corner (1.08 V, 125 C), 5% OCV, 0.26 ns uncertainty | 8.68 ns, slack >= 0 | +0.174 ns func, +4.473 ns shift (typical +2.602, fast +3.154) | +0.619 ns func, +5.129 shift (typical +2.562, fast +3.135) |
| hold at slow, typical and fast, 0.05 ns uncertainty | slack >= 0 | +0.126, +0.057, +0.007 ns, both modes | +0.183, +0.097, +0.042 ns, both modes |
| electrical: slew, capacitance (SRAM data out 64 fF), fanout 8 | none over | none over in any mode or corner, SRAM input slew 0.5788 of 0.5952 ns | none over, SRAM input slew 0.570 of 0.595 ns |
| clk_core insertion delay and register skew | <= 3.0 ns and <= 0.6 ns | 2.837 and 0.550 ns slow, 1.774 and 0.321 typical, 1.225 and 0.213 fast | 2.853 and 0.565 ns slow, 1.799 and 0.357 typical, 1.233 and 0.260 fast |
| port register arrival, and against the register mean, slow | 2.6 to 3.0 ns, within 0.4 ns | 2.637 to 2.837 ns, +0.133 to +0.333 ns | 2.685 to 2.853 ns, +0.145 to +0.313 ns |
| SRAM clock lead over each pair's registers, slow | 1.0 to 1.3 ns | pair 0 1.047 to 1.245, pair 1 1.161 to 1.230, pair 2 1.048 to 1.244, pair 3 1.038 to 1.205 ns | pair 0 1.080 to 1.245, pair 1 1.165 to 1.245, pair 2 1.086 to 1.239, pair 3 1.121 to 1.252 ns |
| port hold and setup against the neighbours' 3.0 ns trees | slack >= 0 | hold: command +0.444, video +0.298 at slow, +0.091 and +0.090 at fast; setup +1.706 and +1.232 at slow, +3.716 and +2.995 at fast | hold +0.534 and +0.303 at slow, +0.129 and +0.113 at fast; setup +2.143 and +1.194 at slow, +3.907 and +2.993 at fast (`make eco-checks`) |
| clock-pin slew, typical | <= 150 ps | sign-off's register clock pins 69.7 ps; 110 ps at the buffer input `clock_trunk_gate3_1/A` (own check, aim 120 ps) | 81.4 ps at register clock pins; 103 ps at `clock_trunk_gate6_1/A` |
| command and video link budgets (3.5 and 4.3 ns, video 40 fF), register port (20 ns each way) | met | sdc check passes | sdc check passes |
| hold buffers | < 8% of cell area | 223, 0.61% | 0.43% of cell area |
| banned cells of the late kit | none on the ECO database | present, as the kit then allowed | none (0 of 168,405 instances) |
| outline, macros, pins, pin order | die at most 3,774,700 um², unchanged by the ECO | 2,447.52 x 1,542.24 um, 3,774,663 um² (fixed) | unchanged (sign-off's frozen check, `make eco-macros`) |
| core aspect, starting utilization | 1.6:1, 52% | 1.597, 51.75% (52.7% after routing) | 53.4% after the ECO |
| pin sides | cmd, reg, clocks, resets, scan west, vid east | every pin in its planned place | sign-off's frozen check: pin order unchanged |
| layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | routing and grid checks pass | same |
| static IR drop per rail | <= 3% | 0.095% (1.14 mV) | 0.092% (1.10 mV) |
| DRC and LVS | no marker | pass (main and extra rules), no router marker, no antenna violation | pass |
| equivalence | equivalent | RTL to netlist passes (4,982 registers, 101 outputs) | ECO netlist to frozen netlist passes |
| size and standard-cell area | about 31,000 instances (estimate), ten SRAMs | 35,374 standard cells, 599,775 um² (logic 22,438, scan flops 4,982, clock tree 1,512, timing repair 4,674, hold 223, ties 1,337, diodes 208) | 35,785 standard cells, 624,437 um² |
| long-span rate, drain active and idle | >= 750 and >= 1000 permille | 750 and 1000 | 750 and 1000 |
| bench, coverage, mutants, gate simulation | pass, 90% lines and branches | every bench run passes on the RTL and on the synthesized and final netlists, the reset sweep among them; 100% of lines and branches; mutants 96.7% of all, 95.0% of control | as frozen |

## Releases and status

Release 1.0 is commit 1eb6cac, on run r17's databases. Release 1.1 (power
recovery) is commit bc919c3, on run r29's databases, and lists one margin
(`eco-clock`, typical clock-pin slew 136 ps against the 120 ps aim). Release
1.2 is not made. Since 1.1 the register bridge takes both edges of
`rst_core_n` through a two-flop synchronizer, and the band state and buffer
ownership change at one `clk_core` edge (commit d9ae200); the Interface
(Resets) gives the outcome of a register request near a core reset by
`clk_reg` edge, and the testbench's reset sweep judges it so. No functional
ECO or metal patch is used: both databases are laid out from the RTL, and no
ECO or patch script stands outside the build. Runs r44 and r45 give
`SIGNOFF PASS` for both databases with every own check passed. In a
checkout of d63b73a holding their databases, `signoff run --release` passed
on both (29 and 30 checks), and `make views-check pin-order-check` passed on
both (LEF, pin access, SDC of each mode, Liberty at three corners against
the block, pin order). The release notes (`doc/releases.rst`) give each
release's changes, runs and results; releases 1.0 and 1.1 rebuild from
their own commits.

## Known weaknesses

- Extraction reads the tree up to 0.11 ns off its placement estimate by
  branch (r23, r24). The trims and the routed lead round absorb this, but
  in r44 the earliest port register (2.637 ns at slow) is only 0.007 ns
  above its margin, and the register skew at slow reads 0.550 ns (r44) and
  0.565 ns (r45) against the 0.57 ns that the margin leaves.
- The frozen database's hold at fast is +0.007 ns, on the scan hop from
  `u_cmd_in.top_fields[81]` into `u_cmd_in.load_data[82]` (r44). The routed
  repair's hold rounds reported that endpoint repaired on their estimate,
  yet no hold cell stands on the net and every extraction read 0.007 ns;
  not traced. The ECO database reads +0.042 ns.
- The ECO routing round reads the SRAM leads after its clock edits with
  placement estimates on the nets that it changed, which read pair 0's
  early end at 1.017 ns in r45 where extraction after rerouting read
  1.080 ns; its lead edits are chosen on that reading.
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
  two equivalence proofs run out of time (the default draw passes).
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
