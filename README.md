# Griselinia-RFE

Griselinia-RFE (`rfe`) is the pattern and trapezoid fill engine of an office
printer controller. It takes trapezoid and pattern commands from the
display-list interpreter as 128-bit words, steps each trapezoid's edges into
one span per line, fills the spans with a brush, tile and halftone mask under
any ROP3 code into a two-buffer band memory of eight 512x64 SRAMs, and drains
finished 16-line bands of 8,192 pixels to the video formatter. It is built
for 115.2 MHz on IHP SG13G2, flat, with ten SRAM macros and 40,486 standard
cells after routing (run r29), of which 22,377 are logic.

![routed layout of run r29, one colour a unit](runs/layout_routed.png)

**Release 1.0** is commit 1eb6cac. In a checkout of that commit holding run
r17's databases, `signoff run signoff/rfe.toml --release` gave
`SIGNOFF PASS rfe` (29 checks) and `signoff run signoff/rfe_eco.toml
--release` gave `SIGNOFF PASS rfe_eco` (30 checks). `make views views-check
pin-order-check` passed for both databases, and `.ci/run` passed on a clean
checkout of the same commit. Its power on the sustained workload run
(`+test=workload +seed=10`), which the limits now name, is 51.42 mW (frozen)
and 52.52 mW (ECO), over the 42 mW goal that applies from release 1.1.

**Release 1.1 (power recovery)** is commit bc919c3. Its flow, RTL and
constraints are those of 17588d0, from which run r29 ran one `make signoff
SIGNOFF_ARGS=--record` from a clean checkout. That run gave `SIGNOFF PASS
rfe` (28 checks) and `SIGNOFF PASS rfe_eco` (29 checks, the frozen check and
equivalence among them). Power on the sustained workload was 38.94 mW
(frozen) and 39.87 mW (ECO), against 51.42 and 52.52 mW in release 1.0 and
the 42 mW goal. In a checkout of bc919c3 holding r29's databases:

- `signoff run signoff/rfe.toml --release` gave `SIGNOFF PASS rfe` (29 checks);
- `signoff run signoff/rfe_eco.toml --release` gave `SIGNOFF PASS rfe_eco`
  (30 checks).

`make views views-check pin-order-check` passed for both databases in r29's
checkout of 17588d0; bc919c3 changes none of the scripts. Every own check
passed on the frozen database. Every ECO check passed but one margin of
`eco-clock`, which release 1.1 lists: the clock-pin slew at the typical
corner is 136.3 ps at one of pair 1's write-data registers on the ECO
database. That is under sign-off's 150 ps limit, but not under the 120 ps
that the own clock figures' 0.03 ns margin asks. The frozen database reads
111.6 ps there.

Five changes have aimed at that slew. Two came before r29: pair 1's tree by
region and the second hub stage. Three came after it, in runs r30 to r32
(run record "r30 to r32"), and none has yet given a build with every margin
kept:

- trim clusters (r30): the ECO read 0.140 ns on channel 0's leaf;
- the SRAM hub's second stage (r31): the frozen database missed pair 0's
  lead margin at 1.024 ns;
- ECO clock drivers resized by their typical slew (r32).

The clock tree is sized for its load: `sg13g2_buf_4` leaves of up to eight
clock pins, `sg13g2_buf_8` branch levels, no dummy loads, and
`sg13g2_buf_16` only at the root, trunks and taps. The specification
derives it in the chapter Clocks and modes. Four clock gates were added to
register groups that the RTL already loaded under an enable.

**After release 1.1.** Three changes followed release 1.1 (chapter Late kit
update and ECO, run record "r30 to r32"):

- trim clusters and the SRAM hub's second stage at the tree step;
- ECO clock drivers resized by their typical slew;
- a lead round that may take a stage together with a new drive.

Run r32, at 98dcf64 (the first two), signed off both databases, and every
ECO check passed. That includes `eco-clock`: the typical clock-pin slew was
0.118 ns. Its frozen database missed pair 0's lead margin (1.025 ns). Run
r33, at 4ebc230 (all three), signed off the frozen database with every own
check passing (pair 0's lead 1.034 to 1.236 ns). Its routing, though, needed
only a single edit there. r33's ECO routing round found channel 0's leaf at
0.1499 ns and resized its driver. But it had already chosen pair 0's lead
edit on the timing from before, and the stronger leaf then clocked some of
pair 0's launch registers earlier. The ECO's own clock figures read pair 0's
lead at 1.024 ns (margin missed) and the typical slew at 0.116 ns. Sign-off
passed (`SIGNOFF PASS rfe_eco`, 29 checks, 39.92 mW, hold +0.001 ns), and so
did every other ECO check. The round's resizes should come before its lead
choice. Neither run has had the
release checks.

The outline is fixed at a die of 2,447.52 x 1,542.24 um, and the macros,
pins and pin order are those of release 1.0.

## Targets and measured results

Each figure names its run (record in `runs/`) and commit. Timing uses
sign-off's extraction: capacitance times 1.12 at the slow corner and 0.88 at
the fast one, with the kit's rules for the frozen database and the late
kit's for the ECO database. The clock and port figures come from the own
scripts on the same parasitics; the own clock figures keep 0.03 ns inside
each window. Release 1.0's figures are in run r17's record.

| Target (specification) | Limit | Frozen database (release 1.1: r29, 17588d0) | ECO database (release 1.1: r29, 17588d0) |
| --- | --- | --- | --- |
| power on the sustained workload, typical corner | <= 42 mW | 38.94 mW | 39.87 mW |
| clk_core setup, slow corner (1.08 V, 125 C), 5% OCV, 0.26 ns uncertainty | 8.68 ns, slack >= 0 | +0.378 ns func, +4.133 ns shift; typical +2.184, fast +2.914 | +0.606 ns func, +4.733 shift; typical +2.104, fast +2.867 |
| hold at slow, typical and fast, 0.05 ns uncertainty | slack >= 0 | +0.116, +0.060, +0.014 ns, both modes | +0.076, +0.047, +0.007 ns, both modes |
| electrical: slew, capacitance (SRAM data out 64 fF), fanout 8 | none over | none over, every mode and corner; worst 291.7 fF of 300 fF, SRAM input slew 0.555 of 0.595 ns | none over; worst 283.6 fF of 300 fF, SRAM input slew 0.570 of 0.595 ns |
| clk_core insertion delay | <= 3.0 ns | 2.819 slow, 1.770 typical, 1.213 fast | 2.856 slow, 1.816 typical, 1.233 fast |
| clk_core register skew | <= 0.6 ns | 0.457 slow, 0.280 typical, 0.206 fast | 0.447 slow, 0.294 typical, 0.207 fast |
| port registers against the register mean | within 0.4 ns | +0.146 to +0.307 ns at slow | +0.141 to +0.292 ns at slow |
| port register arrival, slow | 2.6 to 3.0 ns | 2.658 to 2.819 ns | 2.704 to 2.856 ns |
| SRAM clock lead over each pair's registers, slow | 1.0 to 1.3 ns | pair 0 1.072 to 1.241, pair 1 1.130 to 1.263, pair 2 1.090 to 1.164, pair 3 1.100 to 1.239 ns | pair 0 1.080 to 1.247, pair 1 1.057 to 1.205, pair 2 1.127 to 1.198, pair 3 1.078 to 1.248 ns |
| port hold against the neighbours' 3.0 ns trees | slack >= 0 | +0.347 (command), +0.422 (video) slow; +0.064, +0.116 fast | +0.420, +0.380 slow; +0.105, +0.126 fast (`make eco-checks`) |
| clock-pin slew, typical | <= 150 ps | 111.6 ps | 136.3 ps, **0.014 ns under the limit against the 0.03 ns margin (listed in release 1.1)** |
| command and video link budgets (3.5 and 4.3 ns, video 40 fF) | met | sdc check passes | sdc check passes |
| register port budget | 20 ns each way | sdc check passes | sdc check passes |
| hold buffers | < 8% of cell area | 272, 0.70% | 0.64% of cell area |
| banned cells of the late kit | none on the ECO database | present, as the kit then allowed | 0 (12,068 on the frozen database) |
| macros, outline, pins, pin order | unchanged by the ECO |  | sign-off's frozen check and `make eco-macros` pass |
| outline | die at most 3,774,700 um² | 2,447.52 x 1,542.24 um, 3,774,663 um² (fixed) | same |
| core aspect, starting utilization | 1.6:1, 52% | 1.597, 51.75% (53.8% after routing) | 54.4% after the ECO |
| pin sides | cmd, reg, clocks, resets, scan west; vid east | every pin in its planned place | pin-order check |
| signal layers | Metal1 to Metal5 | routing check passes | routing check passes |
| grid layers | Metal5 and TopMetal1, nothing on TopMetal2 | as required; grid check passes | same |
| static IR drop per rail | <= 3% | 0.132% (1.59 mV) VDD, 0.078% VSS | 0.136% (1.63 mV) VDD, 0.080% VSS |
| DRC and LVS | no marker | pass (main and extra rules), no router marker, no antenna violation | pass |
| equivalence | equivalent | RTL to netlist passes (4,982 registers, 101 outputs) | ECO netlist to frozen netlist passes |
| size | about 31,000 instances (estimate), ten SRAMs | 40,486 standard cells: logic 22,377, scan flops 4,982, clock tree 1,556, timing repair 4,694, hold 272, ties 6,426, diodes 179 | 41,017 standard cells |
| long-span rate, drain active / idle | >= 750 / >= 1000 permille | 750 / 1000 | 750 / 1000 |
| bench, coverage, mutants, gate simulation | pass, 90% lines and branches | pass; 100% lines and branches; mutants 100%, control 95% | pass |

Power by sign-off's classes on the sustained workload, typical corner:

| Database | Clock network | Sequential | SRAM | Combinational | Total |
|---|---|---|---|---|---|
| release 1.0 frozen (r17, 1eb6cac) | 21.37 mW | 16.05 mW | 10.83 mW | 3.16 mW | 51.42 mW |
| release 1.0 ECO (r17, fe5fe47) | 21.83 mW | 16.23 mW | 10.83 mW | 3.62 mW | 52.52 mW |
| frozen (r23, 0ecf06f) | 10.11 mW | 14.51 mW | 10.83 mW | 3.08 mW | 38.53 mW |
| ECO (r23, ECO stages of 95a1a15) | 10.48 mW | 14.66 mW | 10.83 mW | 3.51 mW | 39.48 mW |
| frozen (r29, 17588d0) | 10.52 mW | 14.50 mW | 10.83 mW | 3.08 mW | 38.94 mW |
| ECO (r29, 17588d0) | 10.87 mW | 14.66 mW | 10.83 mW | 3.50 mW | 39.87 mW |

The clock network fell by more than half with the sized tree, and the
sequential power by 1.5 mW with the four new clock gates, whose 338 flops
drew 1.55 mW ungated in r17 (`make gating-figures`). r29's clock network is
0.41 mW above r23's: its tree has 1,556 cells against 1,417, most of them the
`sg13g2_buf_4` trims of port and early registers.

## Late kit update (ECO)

The kit's late release bans `sg13g2_dlygate4sd1_1`, `sg13g2_dlygate4sd2_1`,
`sg13g2_dlygate4sd3_1`, every drive-1 buffer and inverter and
`sg13g2_sdfrbpq_1`, and adds 12% to the capacitance of Metal1 to Metal5.
`make kit-update` builds the updated platform and extraction rules under
`build/` from the installed kit (nothing of the kit is committed). `make eco`
first times the frozen database under the new rules, then swaps every banned
instance and repairs with allowed cells. It reroutes the touched nets, and a
round on the extracted routed wires buffers what is over its limit and
restores the SRAM clock lead (chapter Late kit update and ECO).
`signoff/rfe_eco.toml` signs the ECO database off against the same limits,
with the updated rules at every corner and a `[frozen]` table that holds
logic, pins, pin order and outline to the frozen database.

Release 1.0's ECO runs before its closing one, each recorded in `runs/`:

- r13: the swap left one write-data net at 310 fF.
- r14: the near-limit rule broke the clock tree.
- r15: one SRAM output ended at 65.4 fF after rerouting.
- r16: the SRAM leads rose to 1.318 ns after routing.

Each led to a change in the swap or routing stage. `make eco-checks` now
times the ports against the neighbours too (`eco-ports`), so no ECO figure is
taken by hand.

## Hand-off views

The views below were built and checked for release 1.0's databases (run
r17) and for release 1.1's (run r29), where every check passed.

`make views` writes the views of both databases into `build/views/base` and
`build/views/eco`: GDS, a LEF abstract (supply pins on TopMetal1, TopMetal2
free), Liberty at slow, typical and fast (each corner in a session of its
own, from an SDC without driving cells or loads), the Verilog netlist, SPEF
at each corner and the SDC of each mode. `make views-check` compares them
with the block, and `make pin-order-check` compares the pin order
(chapter Pin order). The views are built, never committed.

## Weaknesses and items left alone

- Release 1.1's ECO database reads a clock-pin slew of 136.3 ps at the
  typical corner at `u_band.g_pair[1].write_data[40]$_DFF_P_/CLK` (r29).
  That is inside sign-off's 150 ps, but not inside the 0.03 ns margin of the
  own clock figures.
  - Cause: an `sg13g2_buf_4` launch trim drove registers on both sides of
    bank 1, and the ECO's rerouting gave its net 83% more wire. The frozen
    database reads 111.6 ps there.
  - The three attempts after r29 moved the worst pin elsewhere: the SRAM
    hub (0.121 ns frozen, r30) and channel 0's leaf with an ECO antenna
    diode (0.140 ns ECO, r30). r32's ECO database, at 98dcf64, read
    0.118 ns, but its frozen database missed another margin (see After
    release 1.1).
  - Listed in `signoff/pending` (`eco-clock`).
- Sign-off's hold slack at the fast corner is thin on the ECO databases
  since r29: +0.007 ns in release 1.1 and +0.0004 ns in r32. r31's ECO failed
  by 0.008 ns on one input-port scan path (`scan_in[1]` to
  `u_cmd_in.spare_word[91]`).
- The tree is built on the placement estimate, and extraction differs by
  branch: it read the drain's video registers, behind five trunk stages,
  0.11 ns earlier than the estimate (r23), and a trunk that the router took
  round a detour made every branch below the hub about 0.04 ns later (r24).
  The port trim floor of 2.75 ns, the early-register trim and the routed
  repair's lead round absorb these; r29's figures keep their margins, the
  closest being the earliest port register at 2.658 ns (0.028 ns above the
  margin).
- The routed repair's own timing read the `cmd_ready` output's hold at the
  fast corner at -0.010 ns in r29, which its hold repair does not mend,
  while sign-off read every output's hold at the fast corner at +0.162 ns or
  more. Where the two differ for this output was not looked into.
- The mutant draw of `--seed 3` fails its 85% bar on the 1.1 RTL (25 of 30),
  because two equivalence proofs in code that the gates did not change now
  run out of time (chapter Verification). The default draw passes.
- The spine units (issue, ROP, drain) sit in the north band rather than
  between the columns, because the placer's region support diverged on this
  block (run r08).
- The register bridge needs `clk_core` faster than twice `clk_reg` for its
  reset rules (the interface's reset section). This holds in functional
  operation only.
- One mutant survives that no bench can see in sign-off's flat mutant
  netlists: `take` inverted in the enable of the bridge's `addr_q`. The
  bench's bound assertion catches it on the RTL (chapter Verification).
- The largest ungated group loaded under an enable is the issue stage's
  candidate register (212 flops, 0.97 mW in r20); its enable is on in most
  cycles, so a gate would save little as the RTL is written, and it was left
  alone.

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
| `make signoff` | the frozen flow to GDS from a clean build, `signoff run` with every check and the own checks (about 90 minutes on eight threads), then the ECO, its sign-off and its own checks (about 90 minutes more); `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make tree-power` | the power of a built tree on the placement estimate, with the activity of sign-off's workload run (`TREE_ODB`, `TREE_ACTIVITY`) |
| `make gating-figures` | gated and ungated flops by unit with their share of the sequential power, from sign-off's power table |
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
