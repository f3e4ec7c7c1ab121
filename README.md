# Griselinia-RFE

Griselinia-RFE (`rfe`) is the pattern and trapezoid fill engine of an office
printer controller. It takes trapezoid and pattern commands from the
display-list interpreter as 128-bit words, steps each trapezoid's edges into
one span per line, fills the spans with a brush, tile and halftone mask under
any ROP3 code into a two-buffer band memory of eight 512x64 SRAMs, and drains
finished 16-line bands of 8,192 pixels to the video formatter. It is built
for 115.2 MHz on IHP SG13G2, flat, with ten SRAM macros and 41,437 standard
cells after routing (run r17), of which 23,288 are logic.

![routed layout of run r17, one colour a unit](runs/layout_routed.png)

**Sign-off status.** Both databases are signed off, and nothing is open in
`signoff/pending`.

- Frozen design: one `make signoff` from a clean checkout of commit 4dbeccd
  (run r17) gave `SIGNOFF PASS rfe` with 28 checks, and every own check
  passed. The checks cover setup, hold, electrical limits, clocks, port
  budgets, routing, antennas, DRC, LVS, IR drop, equivalence, gate
  simulation, crossings, bench, coverage and mutants. The own checks cover
  the clock figures, port timing against the neighbours, scan flush,
  X-checks, banned cells, layout figures and size.
- Late kit (ECO): the ECO of commit fe5fe47 on r17's frozen database, by
  `make signoff-eco`, gave `SIGNOFF PASS rfe_eco` with 29 checks (the frozen
  check among them), and every ECO check passed.

**Release 1.0** is commit 1eb6cac. In a checkout of that commit holding run
r17's databases, `signoff run signoff/rfe.toml --release` gave
`SIGNOFF PASS rfe` (29 checks) and `signoff run signoff/rfe_eco.toml
--release` gave `SIGNOFF PASS rfe_eco` (30 checks), the record check among
them. `make views views-check pin-order-check` passed for both databases,
and `.ci/run` passed on a clean checkout of the same commit. Later commits
change only documents and run records.

The frozen flow at the current commit is the same, file for file, as at
4dbeccd. The ECO stages are those of fe5fe47. The RTL is frozen at
6e3d8c1, and closure changed none of it. The outline is fixed at a die of
2,447.52 x 1,542.24 um.

## Targets and measured results

Each figure names its run (record in `runs/`) and commit. Timing uses
sign-off's extraction: capacitance times 1.12 at the slow corner and 0.88 at
the fast one, with the kit's rules for the frozen database and the late
kit's for the ECO database. The clock and port figures come from the own
scripts on the same parasitics.

| Target (specification) | Limit | Frozen database (r17, 4dbeccd) | ECO database (r17, fe5fe47) |
|---|---|---|---|
| clk_core setup, slow corner (1.08 V, 125 C), 5% OCV, 0.26 ns uncertainty | 8.68 ns, slack >= 0 | +0.568 ns func, +3.746 ns shift; typical +2.296, fast +2.929 | +0.609 ns func, +4.555 shift; typical +2.376, fast +2.978 |
| hold at slow, typical and fast, 0.05 ns uncertainty | slack >= 0 | +0.184, +0.105, +0.043 ns, both modes | +0.193, +0.119, +0.055 ns |
| electrical: slew, capacitance (SRAM data out 64 fF), fanout 8 | none over | none over, every mode and corner | none over; worst SRAM output 45.07 fF |
| clk_core insertion delay | <= 3.0 ns | 2.806 slow, 1.791 typical, 1.231 fast | 2.899 slow, 1.260 fast |
| clk_core register skew | <= 0.6 ns | 0.323 slow, 0.196 typical, 0.133 fast | 0.352 slow, 0.142 fast |
| port registers against the register mean | within 0.4 ns | -0.047 to +0.090 ns at slow | sign-off's clocks check passes |
| port register arrival, slow | 2.6 to 3.0 ns | 2.609 to 2.747 ns | 2.690 to 2.837 ns |
| SRAM clock lead over each pair's registers, slow | 1.0 to 1.3 ns | 1.127 to 1.290 ns | 1.066 to 1.260 ns |
| port hold against the neighbours' 3.0 ns trees | slack >= 0 | +0.766 (command), +0.748 (video) slow; +0.294, +0.266 fast | +0.445, +0.511 slow; +0.106, +0.157 fast (scripts/port_timing.tcl run by hand on the ECO database after r17) |
| clock-pin slew, typical | <= 150 ps | 104.7 ps | 110.4 ps |
| command and video link budgets (3.5 and 4.3 ns, video 40 fF) | met | sdc check passes | sdc check passes |
| register port budget | 20 ns each way | sdc check passes | sdc check passes |
| hold buffers | < 8% of cell area | 108, 0.26% | 0.313% |
| banned cells of the late kit | none on the ECO database | 12,263 | 0 |
| macros, outline, pins, pin order | unchanged by the ECO | | sign-off's frozen check and `make eco-macros` pass |
| outline | die at most 3,774,700 um² | 2,447.52 x 1,542.24 um, 3,774,663 um² (fixed) | same |
| core aspect, starting utilization | 1.6:1, 52% | 1.597, 51.9% (54.8% after routing) | 55.6% after the ECO |
| pin sides | cmd, reg, clocks, resets, scan west; vid east | 238 west, 67 east, every pin in its planned place | same (pin-order check) |
| signal layers | Metal1 to Metal5 | routing check passes | routing check passes |
| grid layers | Metal5 and TopMetal1, nothing on TopMetal2 | as required; grid check passes | same |
| static IR drop per rail | <= 3% | 0.168% (2.0 mV) at 43.1 mW, fed at the chip's TopMetal2 crossings | 0.175% at 43.9 mW |
| DRC and LVS | no marker | pass (main and extra rules), no router marker, no antenna violation | pass |
| equivalence | equivalent | RTL to netlist passes | ECO netlist to frozen netlist passes |
| size | about 31,000 instances (estimate), ten SRAMs | 41,437 standard cells: logic 23,288, scan flops 4,982, clock tree 1,701, timing repair 4,714, hold 108, ties 6,426, diodes 218 | 41,901 placed |
| long-span rate, drain active / idle | >= 750 / >= 1000 permille | 750 / 1000 | 750 / 1000 |
| bench, coverage, mutants, gate simulation | pass, 90% lines and branches | pass; 100% lines and branches; mutants 100%, control 95% | pass |
| hand-off views | LEF, Liberty at three corners, netlist, SPEF, SDC, GDS | built; 50 Liberty arcs a corner within 0.010 ns; LEF pins, pin access and SDC views match | same |

## Late kit update (ECO)

The kit's late release bans `sg13g2_dlygate4sd1_1`, `sg13g2_dlygate4sd2_1`,
`sg13g2_dlygate4sd3_1`, every drive-1 buffer and inverter and
`sg13g2_sdfrbpq_1`, and adds 12% to the capacitance of Metal1 to Metal5.
`make kit-update` builds the updated platform and extraction rules under
`build/` from the installed kit (nothing of the kit is committed). `make eco`
first times the frozen database under the new rules, then swaps every banned
instance and repairs with allowed cells. It reroutes the touched nets, and a
round on the extracted routed wires buffers what is over its limit and
restores the SRAM clock lead (`doc/eco.rst`).
`signoff/rfe_eco.toml` signs the ECO database off against the same limits,
with the updated rules at every corner and a `[frozen]` table that holds
logic, pins, pin order and outline to the frozen database.

The ECO runs before the closing one, each recorded in `runs/`:

- r13: the swap left one write-data net at 310 fF.
- r14: the near-limit rule broke the clock tree.
- r15: one SRAM output ended at 65.4 fF after rerouting.
- r16: the SRAM leads rose to 1.318 ns after routing.

Each led to a change in the swap or routing stage.

## Hand-off views

`make views` writes the views of both databases into `build/views/base` and
`build/views/eco`: GDS, a LEF abstract (supply pins on TopMetal1, TopMetal2
free), Liberty at slow, typical and fast (each corner in a session of its
own, from an SDC without driving cells or loads), the Verilog netlist, SPEF
at each corner and the SDC of each mode. `make views-check` compares them
with the block, and `make pin-order-check` compares the pin order
(`doc/pin_order.rst`). On r17's databases every check passed. The views are
built, never committed.

## Weaknesses and items left alone

- The earliest port register at slow stands 0.009 to 0.013 ns above 2.6 ns
  on extraction in runs r12, r16 and r17, and was 0.002 ns under it in run
  r18. The tree delays a port register's leaf only when the placement
  estimate reads it under 2.65 ns, and extraction reads the port registers
  about 0.05 ns earlier than the estimate. A higher threshold would need a
  new frozen run, and none has been made.
- The SRAM lead of pair 0 spans 0.16 to 0.21 ns of its 0.3 ns window,
  because its launch registers spread that far. Runs with the same tree
  differed by up to 0.045 ns, so its margin is 0.01 to 0.04 ns.
- The spine units (issue, ROP, drain) sit in the north band rather than
  between the columns, because the placer's region support diverged on this
  block (run r08). The routed repair buffers what the long write-data nets
  take over their limits.
- The register bridge needs `clk_core` faster than twice `clk_reg` for its
  reset rules (the interface's reset section). This holds in functional
  operation only.
- One mutant survives that no bench can see in sign-off's flat mutant
  netlists: `take` inverted in the enable of the bridge's `addr_q`. The
  bench's bound assertion catches it on the RTL (`doc/verification.rst`).
- `make eco-checks` does not include the port timing against the
  neighbours. Its figures for the ECO database in the table come from
  running `scripts/port_timing.tcl` by hand after r17.

## Using the repository

Tools the project needs, all found on the PATH or in the usual places of the
build machine: the `signoff` command (the project's sign-off), Verilator,
Yosys with its built-in `read_slang`, OpenROAD and OpenROAD-flow-scripts
(`FLOW_HOME`), the IHP SG13G2 PDK (`PDK_ROOT`), Python 3 with pytest, and
rumur for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: reference-model checks, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database and the floorplan check (about 8 minutes) |
| `make cases` | regenerates the bench's cases in `tests/cases/` from the reference model |
| `make model` | runs the two Murphi models (outside CI) |
| `make place` | synthesis, floorplan, power grid and global placement |
| `make signoff` | the frozen flow to GDS from a clean build, `signoff run` with every check and the own checks (about 70 minutes on eight threads), then the ECO, its sign-off and its own checks (about 75 minutes more); `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make signoff-eco` | the ECO part of `make signoff` alone, on a built frozen database |
| `make own-checks` | the project's own checks on a finished database |
| `make eco` | the late-kit update and the ECO stages from the frozen database |
| `make views` | hand-off views of both databases into `build/views/`: GDS, LEF abstract, Liberty at slow, typical and fast, netlist, SPEF at each corner, SDC of each mode; `make views-check` compares them with the block |
| `make pin-order`, `make pin-order-check` | writes the pin order for the neighbours, and holds it to each database |

`build/` holds every generated file and is never committed.

## Documents

- `doc/specification.rst`: the design, its units, pipeline and clocking.
- `doc/interface.rst`: ports, commands, registers and resets, written to
  verify from.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/reference_model.rst`, `doc/verification.rst`, `doc/models.rst`,
  `doc/flow.rst`: the reference model and cases, the testbench, the protocol
  models, and the flow with its floorplan and constraints.
- `doc/eco.rst`: the late kit update and the ECO on the frozen database.
- `doc/integration.rst`: clocks, port budgets, supplies, test pins, resets and the hand-off views, for the chip.
- `doc/pin_order.rst`: every signal port by edge and order, with its layer and place, generated by `make pin-order`.
- `runs/index.rst`: every run that decided something, with its record.
