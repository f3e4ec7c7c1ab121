# Griselinia-RFE

Griselinia-RFE (`rfe`) is the pattern and trapezoid fill engine of an office
printer controller. It takes trapezoid and pattern commands from the
display-list interpreter as 128-bit words, steps each trapezoid's edges into
one span per line, fills the spans with a brush, tile and halftone mask under
any ROP3 code into a two-buffer band memory of eight 512x64 SRAMs, and drains
finished 16-line bands of 8,192 pixels to the video formatter. It is built
for 115.2 MHz on IHP SG13G2, flat, with ten SRAM macros and 41,415 standard
cells after routing (run r12), of which 23,288 are logic.

![routed layout, one colour a unit](runs/layout_routed.png)

**Sign-off status.** One `make signoff` from a clean checkout of commit
944a4c3 (run r12) gave `SIGNOFF PASS rfe` for the frozen design: setup, hold,
electrical limits, clocks, port budgets, routing, antennas, DRC, LVS, IR drop,
equivalence, gate simulation, crossings, bench, coverage and mutants. Two of
the project's own targets are not met on the final database with sign-off's
extracted parasitics, and stand in `signoff/pending`: the SRAM clock lead of
pair 0 (0.946 ns against 1.0 ns) and hold against the neighbours' clock trees
at the fast corner (-0.005 ns on the command inputs, -0.001 ns on the video
outputs). The frozen design is therefore **not fully signed off**. The
late-kit ECO is described under its own heading below.

RTL freeze: the RTL is frozen at commit 6e3d8c1, and closure changed none of
it. The outline is fixed at a die of 2,447.52 x 1,542.24 um.

## Targets and measured results

Each figure names its run (record in `runs/`) and commit. r12 is the closing
`make signoff` from a clean checkout, with sign-off's own extraction (slow
corner capacitance times 1.12, fast times 0.88). Clock and port figures are
the own scripts' on r12's final database with sign-off's parasitics, run
after r12 with the scripts of c2ccfd1.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| clk_core setup, slow corner (1.08 V, 125 C), 5% OCV, 0.26 ns uncertainty | 8.68 ns, slack >= 0 | +0.185 ns func, +3.628 ns shift; typical +2.279, fast +2.903 (func) | r12, 944a4c3 |
| hold at slow, typical and fast, 0.05 ns uncertainty | slack >= 0 | +0.182, +0.100, +0.039 ns, both modes | r12, 944a4c3 |
| electrical: slew, capacitance (SRAM data out 64 fF), fanout 8 | none over | none over, both modes, every corner | r12, 944a4c3 |
| clk_reg and scan shift | 50 ns | shift setup +3.628 ns at slow, hold as above | r12, 944a4c3 |
| clk_core insertion delay | <= 3.0 ns | 2.783 ns slow, 1.778 typical, 1.214 fast (extracted) | r12, 944a4c3 |
| clk_core register skew | <= 0.6 ns | 0.319 ns slow, 0.189 typical, 0.114 fast (extracted) | r12, 944a4c3 |
| port registers against the register mean | within 0.4 ns | -0.042 to +0.069 ns at slow; sign-off's clocks check passes at every corner | r12, 944a4c3 |
| port register arrival, slow | 2.6 to 3.0 ns | 2.610 to 2.722 ns (extracted) | r12, 944a4c3 |
| SRAM clock lead over each pair's registers, slow | 1.0 to 1.3 ns | **0.946** to 1.128 ns (pair 0 short; open) | r12, 944a4c3 |
| port hold against the neighbours' 3.0 ns trees | slack >= 0 | slow +0.174 ns; fast **-0.005** ns command, **-0.001** ns video (open) | r12, 944a4c3 |
| clock-pin slew, typical | <= 150 ps | 104 ps worst (sign-off clocks check) | r12, 944a4c3 |
| command link budget in and out | 3.5 ns | sdc check passes | r12, 944a4c3 |
| video link budget in and out | 4.3 ns, 40 fF | sdc check passes | r12, 944a4c3 |
| register port budget | 20 ns each way | sdc check passes | r12, 944a4c3 |
| hold buffers | < 8% of cell area | 46 buffers, 0.111% of cell area | r12, 944a4c3 |
| outline | die at most 3,774,700 um² | 2,447.52 x 1,542.24 um, 3,774,663 um² (fixed) | r12, 944a4c3 |
| core aspect, starting utilization | 1.6:1, 52% | 1.597, 51.9% (54.8% after routing) | r12, 944a4c3 |
| pin sides | cmd, reg, clocks, resets, scan west; vid east | 238 west, 67 east, every pin in its planned place | r12, 944a4c3 |
| signal layers | Metal1 to Metal5 | routing check passes with Metal5 as top layer | r12, 944a4c3 |
| grid layers | Metal5 and TopMetal1, nothing on TopMetal2 | Metal5 straps over the logic and over every SRAM, TopMetal1 straps, nothing on TopMetal2 | r12, 944a4c3 |
| static IR drop per rail | <= 3% | 0.169% (2.0 mV) at 43.2 mW on the workload, fed at the chip's TopMetal2 crossings (integration notes) | r12, 944a4c3 |
| DRC and LVS | no marker | DRC (main and extra rules) and LVS pass; no router marker, no antenna violation | r12, 944a4c3 |
| size | about 31,000 instances (estimate), ten SRAMs | 41,415 standard cells: logic 23,288, scan flops 4,982, clock tree 1,706, timing repair 4,735, hold 46, ties 6,426, diodes 232 | r12, 944a4c3 |
| long-span rate, drain active | >= 750 permille | 750 | r12, 944a4c3 |
| long-span rate, drain idle | >= 1000 permille | 1000 | r12, 944a4c3 |
| bench, coverage, mutants, gate simulation | pass, 90% lines and branches | pass; 100% lines and branches; mutants 100% (30 of 30) and control 95% (19 of 20) | r12, 944a4c3 |
| hand-off views of the frozen database | LEF, Liberty at three corners, netlist, SPEF, SDC, GDS | built; LEF pins, pin access, SDC views and 50 Liberty arcs a corner (within 0.010 ns) match the block | r12 database, 944a4c3 |

## Late kit update (ECO)

The kit's late release bans `sg13g2_dlygate4sd1_1`, `sg13g2_dlygate4sd2_1`,
`sg13g2_dlygate4sd3_1`, every drive-1 buffer and inverter and
`sg13g2_sdfrbpq_1`, and adds 12% to the capacitance of Metal1 to Metal5.
`make kit-update` builds the updated platform and extraction rules under
`build/` from the installed kit (nothing of the kit is committed), and
`make eco` times the frozen database under them, swaps every banned
instance, repairs with allowed cells and reroutes the touched nets
(`doc/eco.rst`). `signoff/rfe_eco.toml` signs the ECO database off against
the same limits, with the updated rules at every corner and a `[frozen]`
table that holds logic, pins, pin order and outline to the frozen database.

Run r13 is the ECO on r12's database (commit 8b4e2dd, sign-off at 3170809):

| Target | Limit | Frozen under the new capacitance | ECO database | Run |
|---|---|---|---|---|
| banned instances | none | 12,216 | 0 | r13 |
| setup, slow func | slack >= 0 | -0.440 ns (3 endpoints) | +0.454 ns (sign-off: slack passes in both modes at every corner) | r13 |
| hold, fast | slack >= 0 | +0.033 ns | +0.030 ns; sign-off's slack passes | r13 |
| slew and capacitance at slow | none over | 5 and 7 over | **1 over**: `_46450_/Y` 310.4 fF against 300 fF (sign-off) | r13 |
| hold buffers | < 8% of cell area | 0.111% | 0.063% | r13 |
| insertion, skew at slow | <= 3.0 ns, <= 0.6 ns | 2.856 ns, 0.345 ns | 2.866 ns, 0.339 ns | r13 |
| port registers at slow | 2.6 to 3.0 ns | 2.661 to 2.786 ns | 2.674 to 2.797 ns | r13 |
| SRAM clock lead, pair 0, slow | 1.0 to 1.3 ns | 0.952 ns | **0.986 ns** (open, as in the frozen design) | r13 |
| macros, outline, pins, pin order | unchanged | | all ten macros in place; sign-off's frozen check passes | r13 |
| equivalence to the frozen netlist | equivalent | | passes | r13 |
| DRC, LVS, routing, antennas | no marker | | pass | r13 |
| hand-off views | built and checked | | LEF, Liberty (50 arcs a corner within 0.010 ns), SDC, SPEF, netlist, GDS | r13 |

The ECO database is **not signed off**. In r13 sign-off failed only on
electrical, at the one write-data pin above. Run r14 held every driver below
85% of 0.3 pF in the swap stage, but its design-wide limit also buffered the
clock tree's trunks (insertion 4.4 ns, hold -0.425 ns) and was stopped before
sign-off. Run r15 (commit 6ac7602) left the clock tree alone and buffered 114
data nets: the write-data pin passed, but one mask SRAM data output
(`A_DOUT[17]`) ended at 65.38 fF against 64 fF at slow after rerouting, so
electrical failed again on that pin; setup +0.484 ns, hold +0.031 ns, clock
insertion 2.871 ns and skew 0.346 ns, port registers 2.680 to 2.804 ns, no
banned instance, and the other 28 sign-off checks passed, DRC and LVS among
them (`SIGNOFF FAIL rfe_eco`, electrical only). Release 1.0 has not been made, since neither database
is signed off without open items.

## Open items

Every miss stands in `signoff/pending` with its figure.

- SRAM clock lead of pair 0: 0.946 ns against 1.0 to 1.3 ns at the slow corner
  with sign-off's extraction. The tree's SRAM delay stages are set on the
  flow's estimate, which reads pair 0's launch registers 0.07 ns later than
  extraction. Sign-off's setup and hold pass, so no path is short.
- Port hold against the neighbours' trees at the fast corner: -0.005 ns on
  the command inputs and -0.001 ns on the video outputs with extraction; the
  slow corner and sign-off's own port budgets pass.
- The spine units (issue, ROP, drain) are placed in the north band rather than
  between the columns: the placer's region support diverged on this block
  (run r08), so the write data reaches the pairs over 1.0 to 1.6 mm and the
  routed repair buffers what the detours take over their limits.
- The register bridge needs `clk_core` faster than twice `clk_reg` for its
  reset rules (the interface's reset section); this holds in functional
  operation only.
- One mutant survives that no bench can see in sign-off's flat mutant
  netlists: `take` inverted in the enable of the bridge's `addr_q`. The
  bench's bound assertion catches it on the RTL (`doc/verification.rst`).
- The own clock and port checks of run r12 itself read the flow's estimate, as
  `mk/signoff.mk` lost their parasitics variable; the figures above come from
  running them again on r12's database. A whole `make signoff` with the
  corrected make files, which also chains the ECO, has not been run: the ECO
  and its sign-off were run by hand on r12's database (r13 to r15).
- ECO database: one mask SRAM data output 1.38 fF over its 64 fF limit at
  slow after rerouting (r15), and the SRAM lead of pair 0 at 0.970 ns.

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
| `make signoff` | the frozen flow to GDS from a clean build, `signoff run` with every check and the own checks (about 80 minutes on eight threads), then the ECO, its sign-off and its own checks (about 80 minutes more); `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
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
