# Griselinia-RFE

Griselinia-RFE (`rfe`) is the pattern and trapezoid fill engine of an office
printer controller. It steps the edges of trapezoid commands from the
display-list interpreter into one span per line, fills the spans with a brush,
tile and halftone mask under any ROP3 code into a two-buffer band memory of
eight 512x64 SRAMs, and drains finished 16-line bands of 8,192 pixels to the
video formatter. It is built flat for 115.2 MHz on IHP SG13G2, with ten SRAM
macros and 35,260 standard cells (run r42). The frozen database on the kit as
released and the ECO database on the kit's late release share one die of
2,447.52 x 1,542.24 um and the same macros, pins and pin order.

![routed layout of run r42, one colour a unit](runs/layout_routed.png)

## Targets and measured results

The current release is 1.1 (commit bc919c3, run r29; its figures are in the
release notes). The frozen column gives run r42, the frozen flow of commit
6e32283 (a `make signoff SIGNOFF_ARGS=--record` that took r40's databases up
to global routing, whose inputs it shares). The ECO column gives run r43,
`make signoff-eco SIGNOFF_ARGS=--record` of the same commit on r42's frozen
database (record "r38 to r43" in `runs/`). Sign-off reads `SIGNOFF OPEN` for both: every check passes
but the reset sweep and what it blocks (bench, gate simulation, coverage,
mutants). Misses of the own checks are in bold and listed in
`signoff/pending`. Timing uses sign-off's extraction (capacitance times 1.12
at slow and 0.88 at fast, the late kit's rules for the ECO database), which
the own clock and port scripts read too, keeping 0.03 ns inside each window.

| Target (specification) | Limit | Frozen database (r42, 6e32283) | ECO database (r43, 6e32283) |
| --- | --- | --- | --- |
| power on the sustained workload, typical corner | <= 42 mW | 38.59 mW (clock network 10.12, sequential 14.51, SRAM 10.83, combinational 3.13) | 39.54 mW (10.46, 14.67, 10.83, 3.57) |
| clk_core setup, slow corner (1.08 V, 125 C), 5% OCV, 0.26 ns uncertainty | 8.68 ns, slack >= 0 | +0.324 ns func, +3.535 ns shift (typical +1.833, fast +2.685) | +0.448 ns func, +4.844 shift (typical +2.239, fast +2.935) |
| hold at slow, typical and fast, 0.05 ns uncertainty | slack >= 0 | +0.170, +0.100, +0.046 ns, both modes | +0.177, +0.103, +0.047 ns, both modes |
| electrical: slew, capacitance (SRAM data out 64 fF), fanout 8 | none over | none over in any mode or corner, SRAM input slew 0.5895 of 0.5952 ns | none over, SRAM input slew 0.481 of 0.595 ns |
| clk_core insertion delay and register skew | <= 3.0 ns and <= 0.6 ns | 2.803 and 0.516 ns slow, 1.791 and 0.333 typical, 1.234 and 0.234 fast | 2.862 and 0.478 ns slow, 1.810 and 0.293 typical, 1.241 and 0.203 fast |
| port register arrival, and against the register mean, slow | 2.6 to 3.0 ns, within 0.4 ns | 2.664 to 2.803 ns, +0.120 to +0.259 ns | 2.717 to 2.862 ns, +0.100 to +0.244 ns |
| SRAM clock lead over each pair's registers, slow | 1.0 to 1.3 ns | pair 0 1.072 to 1.212, pair 1 1.109 to 1.242, pair 2 1.123 to 1.210, pair 3 1.054 to 1.252 ns | **pair 3 1.015 ns at its early end, inside the limit but short of the margin (open)**; pair 0 1.053 to 1.203, pair 1 1.093 to 1.242, pair 2 1.081 to 1.215, pair 3 to 1.204 ns |
| port hold and setup against the neighbours' 3.0 ns trees | slack >= 0 | hold: command +0.360, video +0.413 at slow, +0.057 and +0.125 at fast; **video setup -0.005 ns at slow (open)** | hold +0.415 and +0.353 at slow, +0.098 and +0.112 at fast; setup +2.201 and +0.740 at slow (`make eco-checks`) |
| clock-pin slew, typical | <= 150 ps | sign-off's register clock pins 99.6 ps; **139 ps at the buffer input `clock_gate9_channel2_3/A` (open)** | 103.0 ps at register clock pins; **126 ps at the same buffer input (open)** |
| command and video link budgets (3.5 and 4.3 ns, video 40 fF), register port (20 ns each way) | met | sdc check passes | sdc check passes |
| hold buffers | < 8% of cell area | 281, 0.77% | 0.54% of cell area |
| banned cells of the late kit | none on the ECO database | present, as the kit then allowed | none (0 of 168,624 instances) |
| outline, macros, pins, pin order | die at most 3,774,700 um², unchanged by the ECO | 2,447.52 x 1,542.24 um, 3,774,663 um² (fixed) | unchanged (sign-off's frozen check, `make eco-macros`) |
| core aspect, starting utilization | 1.6:1, 52% | 1.597, 51.75% (52.7% after routing) | 53.3% after the ECO |
| pin sides | cmd, reg, clocks, resets, scan west, vid east | every pin in its planned place | pin-order check |
| layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | routing and grid checks pass | same |
| static IR drop per rail | <= 3% | 0.133% (1.59 mV) | 0.135% (1.62 mV) |
| DRC and LVS | no marker | pass (main and extra rules), no router marker, no antenna violation | pass |
| equivalence | equivalent | RTL to netlist passes (4,982 registers, 101 outputs) | ECO netlist to frozen netlist passes |
| size and standard-cell area | about 31,000 instances (estimate), ten SRAMs | 35,260 standard cells, 598,356 um² (logic 22,438, scan flops 4,982, clock tree 1,398, timing repair 4,640, hold 281, ties 1,329, diodes 192) | 35,694 standard cells, 622,539 um² |
| long-span rate, drain active and idle | >= 750 and >= 1000 permille | 750 and 1000 | 750 and 1000 |
| bench, coverage, mutants, gate simulation | pass, 90% lines and branches | **reset sweep fails on the RTL and both netlists; coverage and mutants not measured (open)**; every other run passes | as frozen |

## Releases and status

Release 1.0 is commit 1eb6cac, on run r17's databases. Release 1.1 (power
recovery) is commit bc919c3, on run r29's databases, and lists one margin
(`eco-clock`, typical clock-pin slew 136 ps against the 120 ps aim). Release
1.2 is not made. Since 1.1 the register bridge takes both edges of
`rst_core_n` through a two-flop synchronizer, and the band state and buffer
ownership change at one `clk_core` edge (commit d9ae200). The Interface
(Resets) gives the outcome of a register request near a core reset by
`clk_reg` edge. The testbench's reset sweep judges it by the moment of
assertion and fails 11 of its 40 core resets, so bench, gate simulation,
coverage and mutants stand open in `signoff/pending`, and no run since has
given `SIGNOFF PASS`. No functional ECO or metal patch is used: both
databases are laid out again from the repaired RTL. The release notes
(`doc/releases.rst`) give each release's changes, runs and results; releases
1.0 and 1.1 rebuild from their own commits.

## Known weaknesses

- Extraction reads the tree up to 0.11 ns off its placement estimate by
  branch (r23, r24). The trims and the routed lead round absorb this, and in
  r42 the earliest port register is 0.034 ns above its margin.
- Legalization can put a stage of a gated branch's chain on the far side of
  an SRAM from the stage before it. In r42 the net of
  `clock_gate9_channel2_2` runs round bank 5 (182 fF), and the next stage's
  input reads 139 ps at typical, inside the 150 ps limit but over the aim.
  The tree step keeps registers on their side of a macro, not chain stages.
- The ECO routing round repairs an SRAM lead only near the upper end of its
  window, so r43's pair 3 kept 1.015 ns at the early end.
- The frozen video outputs read -0.005 ns of setup against the neighbours'
  3.0 ns tree at slow in r42 (own port check, not traced; r39 read +0.029 ns).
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
- The reset sweep (`+test=reset_sweep`) fails on the RTL and on both
  netlists, because it expects an access open at a core reset to get
  `reg_ack` with read data 0 before a 100 ns reset ends, which a
  synchronized reset cannot give (run record "r38 to r43"). While it fails,
  sign-off measures neither coverage nor mutants. In a scratch copy without
  that run, coverage read 99.4% of lines and 99.2% of branches and mutants
  93.3% (control 95.0%), with `u_reg_reset_sync.stage1` stuck at 1 and the
  known `take` inversion on the bridge's `addr_q` surviving.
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
