# Griselinia-RFE

Griselinia-RFE (`rfe`) is the pattern and trapezoid fill engine of an office
printer controller. It takes trapezoid and pattern commands from the
display-list interpreter as 128-bit words, steps each trapezoid's edges into
one span per line, fills the spans with a brush, tile and halftone mask under
any ROP3 code into a two-buffer band memory of eight 512x64 SRAMs, and drains
finished 16-line bands of 8,192 pixels to the video formatter. It runs at
115.2 MHz on IHP SG13G2, flat, with ten SRAM macros and about 31,000 cells.

![placed layout](runs/layout_placed.png)

The design is **not signed off**. It has been taken through placement; clock
tree, routing, GDS and the whole sign-off run are still open.

## Targets and measured results

Each figure names the run (record in `runs/`) and the commit it was measured
on. A dash means the figure does not exist yet.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| clk_core setup, slow corner (1.08 V, 125 C), 5% OCV, 0.26 ns uncertainty | 8.68 ns, slack >= 0 | +0.304 ns after placement, ideal clocks | r02, 536a3b8 |
| hold, slow and fast corners, 0.05 ns uncertainty | slack >= 0 | - | |
| clk_reg and scan shift | 50 ns | constrained; not yet timed after the tree | r02, 536a3b8 |
| clk_core insertion delay | <= 3.0 ns | - (stock tree reached 3.31 ns) | |
| clk_core register skew | <= 0.6 ns | - (stock tree about 2.1 ns) | |
| port registers against the register mean | within 0.4 ns | - | |
| SRAM clock lead over each pair's registers | 1.0 to 1.3 ns | - | |
| command link budget in and out | 3.5 ns | in the SDC; `signoff --early` sdc check passes | r02, 536a3b8 |
| video link budget in and out | 4.3 ns, 40 fF | in the SDC; `signoff --early` sdc check passes | r02, 536a3b8 |
| register port budget | 20 ns each way | in the SDC; `signoff --early` sdc check passes | r02, 536a3b8 |
| hold buffers | < 8% of cell area | - | |
| core aspect | 1.6:1 | 1.597 (2,427.36 x 1,519.56 um) | r02, 536a3b8 |
| starting utilization | 52% | 52.0% at the floorplan, 53% after placement | r02, 536a3b8 |
| pin sides | cmd, reg, clocks, resets, scan west; vid east | as planned, 158 floorplan items pass | r02, 536a3b8 |
| signal layers | Metal1 to Metal5 | set in the flow; not routed yet | r02, 536a3b8 |
| grid layers | Metal5 and TopMetal1, nothing on TopMetal2 | TopMetal1 straps over the core, Metal5 over every SRAM, nothing on TopMetal2 | r02, 536a3b8 |
| static IR drop per rail | <= 3% | - (hand estimate 13.8 mV, 1.2%, not measured) | |
| size | about 31,000 instances, ten SRAMs | 28,283 cells at synthesis less buffers and ties; 39,269 placed instances with 6,426 tie cells | r01, c965234; r02, 536a3b8 |
| long-span rate, drain active | >= 750 permille | 750 | bench, 9d7fb0f |
| long-span rate, drain idle | >= 1000 permille | 1000 | bench, 9d7fb0f |
| bench, coverage, mutants | pass, 90% lines and branches | pass; 100% lines and branches; mutants pass | function check, 9d7fb0f |

## Open items

- Clock tree to its targets (insertion, skew, port registers, SRAM lead),
  routing, GDS and the whole sign-off run in both modes.
- The core grid has no Metal5 straps over the logic: pdngen did not finish in
  31 minutes with them, so Metal5 is used over the SRAMs only and the logic is
  fed from Metal1 rails straight to the TopMetal1 straps. Static IR drop has not
  been measured.
- The placer gathers the spine's logic (issue, ROP, drain) in the north band
  rather than between the bank columns; timing meets there at placement.
- The register bridge needs `clk_core` faster than twice `clk_reg` for its
  reset rules (see the interface's reset section); it holds in functional
  operation only.
- Two mutants survive that no port can show: a clock gate's test enable stuck
  at 1 (power only) and an inverted load condition of a payload register that
  is already stable (listed in `doc/verification.rst`).
- The late-kit ECO (finding R8) has not started; the banned-cell count on the
  placed database is 12,098 of 39,269 instances.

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

`build/` holds every generated file and is never committed.

## Documents

- `doc/specification.rst`: the design, its units, pipeline and clocking.
- `doc/interface.rst`: ports, commands, registers and resets, written to
  verify from.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/reference_model.rst`, `doc/verification.rst`, `doc/models.rst`,
  `doc/flow.rst`: the reference model and cases, the testbench, the protocol
  models, and the flow with its floorplan and constraints.
- `runs/index.rst`: every run that decided something, with its record.
