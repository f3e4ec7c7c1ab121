# Griselinia-RFE

Griselinia-RFE (`rfe`) is the pattern and trapezoid fill engine of an office
printer controller. It takes trapezoid and pattern commands from the
display-list interpreter as 128-bit words, steps each trapezoid's edges into
one span per line, fills the spans with a brush, tile and halftone mask under
any ROP3 code into a two-buffer band memory of eight 512x64 SRAMs, and drains
finished 16-line bands of 8,192 pixels to the video formatter. It is built
for 115.2 MHz on IHP SG13G2, flat, with ten SRAM macros, 28,283 logic cells
at synthesis and 42,899 instances after routing with buffers and ties
(run r04).

![routed layout, one colour a unit](runs/layout_routed.png)

The design is **not signed off**. One `make signoff` from a clean checkout
(run r06, commit 925a532) took it to GDS and ran the whole sign-off in both
modes at the slow, typical and fast corners: setup meets everywhere, routing,
antennas, DRC and LVS pass, and the misses that remain are listed by class in
`signoff/pending` and below. Run r07 then took the same placement through
the clock tree with its net names mended and passed the checks that r06
could not read. The block is flat, so there is no flat timing
across levels to add.

RTL freeze: the RTL is frozen at commit 6e3d8c1. The first full pass called
for no RTL change, since every setup path meets with extracted parasitics and
the misses lie in the flow. From here on an RTL change needs a reason from a
report, a review finding or a failing test.

## Targets and measured results

Each figure names its run (record in `runs/`) and the commit it was measured
on. r06 is `make signoff` from a clean checkout with sign-off's own
extraction; r01 to r04 are earlier runs that stopped at a stage or ran on
the stock clock tree.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| clk_core setup, slow corner (1.08 V, 125 C), 5% OCV, 0.26 ns uncertainty | 8.68 ns, slack >= 0 | +0.354 ns (func); +4.50 ns (shift) | r06, 925a532 |
| hold at slow, typical and fast, 0.05 ns uncertainty | slack >= 0 | +0.008 ns slow, -0.004 ns typical, -0.031 ns fast (2 endpoints: scan_in[1] into the first flop of chain 1) | r07, 7fda196 |
| clk_reg and scan shift | 50 ns | shift setup +4.50 ns at slow; shift hold as above | r06, 925a532 |
| clk_core insertion delay | <= 3.0 ns | 2.937 ns slow, 2.002 typical, 1.472 fast (own clock script on the routed database, placement parasitics) | r06, 925a532 |
| clk_core register skew | <= 0.6 ns | 0.249 ns slow, 0.227 typical, 0.222 fast (same script) | r06, 925a532 |
| port registers against the register mean | within 0.4 ns | -0.042 to +0.040 ns at slow; sign-off's clocks check passes at every corner | r06, 925a532 |
| port register arrival, slow | 2.6 to 3.0 ns | 2.813 to 2.896 ns | r06, 925a532 |
| SRAM clock lead over each pair's registers, slow | 1.0 to 1.3 ns | 1.051 to 1.281 ns | r06, 925a532 |
| clock-pin slew, typical | <= 150 ps | passes (sign-off clocks check) | r06, 925a532 |
| command link budget in and out | 3.5 ns | sdc check passes | r06, 925a532 |
| video link budget in and out | 4.3 ns, 40 fF | sdc check passes | r06, 925a532 |
| register port budget | 20 ns each way | sdc check passes | r06, 925a532 |
| hold buffers | < 8% of cell area | 0.504% of cell area | r06, 925a532 |
| core aspect | 1.6:1 | 1.597 (2,427.36 x 1,519.56 um) | r02, 536a3b8 |
| starting utilization | 52% | 52.0% at the floorplan, 53% after placement | r02, 536a3b8 |
| pin sides | cmd, reg, clocks, resets, scan west; vid east | as planned, 158 floorplan items pass | r02, 536a3b8 |
| signal layers | Metal1 to Metal5 | routing check passes with Metal5 as top layer | r06, 925a532 |
| grid layers | Metal5 and TopMetal1, nothing on TopMetal2 | TopMetal1 straps over the core, Metal5 over every SRAM, nothing on TopMetal2 | r02, 536a3b8 |
| static IR drop per rail | <= 3% | 0.169% (2.0 mV) at 43.1 mW on the workload, fed at every TopMetal1 pin (no chip feed points given yet) | r07, 7fda196 |
| DRC and LVS | no marker | DRC (main and extra rules) and LVS pass; no router marker, no antenna violation | r06, 925a532 |
| size | about 31,000 instances, ten SRAMs | 28,283 cells at synthesis less buffers and ties; 39,269 placed instances with 6,426 tie cells | r01, c965234; r02, 536a3b8 |
| long-span rate, drain active | >= 750 permille | 750 | r06, 925a532 |
| long-span rate, drain idle | >= 1000 permille | 1000 | r06, 925a532 |
| bench, coverage, mutants, gate simulation | pass, 90% lines and branches | bench, coverage (100% lines and branches) and mutants pass (r06); gate simulation passes on the synthesized and the final netlist (r07) | r06, 925a532; r07, 7fda196 |

## Open items

Every miss stands in `signoff/pending` with its figure.

- Names: the clock-tree hooks of r06 gave nets the names of their buffers, so
  in r06 the final netlist did not read and gate simulation, equivalence, the
  RTL match, structure, crossings, parasitics, power and IR drop failed. The
  hooks now name the nets apart. Run r07 took r06's placement through the
  mended tree, routing and the final report and passed all of those checks,
  with setup +0.423 ns; a whole `make signoff` with the change has not been
  made, and r07 repeated neither DRC nor LVS.
- Hold: `scan_in[1]` into the first flop of chain 1 misses by 0.031 ns at the
  fast corner and 0.004 ns at the typical (r07). Hold was repaired with
  placement parasitics only.
- Electrical: eight slew and seven capacitance pins over at the slow corner on
  nets detoured around the bank columns, and the tile SRAM's `A_DOUT[45]` at
  75.4 fF against the 64 fF that its Liberty means (the kit writes the limit
  as 6.4e-14 pF; the flow uses run-time copies with 0.064 pF).
- `runs/signoff.csv` has no recorded row yet.
- The core grid has no Metal5 straps over the logic: pdngen did not finish in
  31 minutes with them, so Metal5 is used over the SRAMs only and the logic is
  fed from Metal1 rails straight to the TopMetal1 straps.
- The placer gathers the spine's logic (issue, ROP, drain) in the north band
  rather than between the bank columns, and the upper pair channels carry the
  most routing.
- The register bridge needs `clk_core` faster than twice `clk_reg` for its
  reset rules (the interface's reset section); this holds in functional
  operation only.
- Two mutants survive that no port can show: a clock gate's test enable stuck
  at 1 (power only) and an inverted load condition of a payload register that
  is already stable (listed in `doc/verification.rst`).
- The late-kit ECO (finding R8) has not started; the banned-cell count on the
  final database of r06 is 12,363.

## Using the repository

Tools the project needs, all found on the PATH or in the usual places of the
build machine: the `signoff` command (the project's sign-off), Verilator,
Yosys with its built-in `read_slang`, OpenROAD and OpenROAD-flow-scripts
(`FLOW_HOME`), the IHP SG13G2 PDK (`PDK_ROOT`), Python 3 with pytest, and
rumur for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: reference-model checks, `signoff run --only lock,design,bench,mutants`, the flow through global placement, `signoff run --early` on the placed database and the floorplan check |
| `make cases` | regenerates the bench's cases in `tests/cases/` from the reference model |
| `make model` | runs the two Murphi models (outside CI) |
| `make place` | synthesis, floorplan, power grid and global placement |
| `make signoff` | the whole flow to GDS from a clean build, `signoff run` with every check, then the own checks (about 65 minutes) |
| `make own-checks` | the project's own checks on a finished database |

`build/` holds every generated file and is never committed.

## Documents

- `doc/specification.rst`: the design, its units, pipeline and clocking.
- `doc/interface.rst`: ports, commands, registers and resets, written to
  verify from.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/reference_model.rst`, `doc/verification.rst`, `doc/models.rst`,
  `doc/flow.rst`: the reference model and cases, the testbench, the protocol
  models, and the flow with its floorplan and constraints.
- `doc/integration.rst`: clocks, port budgets, supplies, test pins, resets and the hand-off views, for the chip.
- `doc/pin_order.rst`: every signal port by edge and order, with its layer and place, generated by `make pin-order`.
- `runs/index.rst`: every run that decided something, with its record.
