Late kit update and ECO
=======================

The frozen design ``rfe`` is built on the IHP SG13G2 kit as released. The
kit's late release bans the delay gates, every buffer and inverter of drive 1
and the lowest-drive scan flop, and raises the capacitance of Metal1 to Metal5
by 12%. Both changes are applied by script from the installed kit, and the
frozen routed database is closed again by an ECO to the same limits. The RTL,
the constraints and the flow of the frozen design stay as they are, so that
``make`` rebuilds its database (``build/flow/results/ihp-sg13g2/rfe/base``).
No RTL or test change is needed, so ``eco/`` holds no patch.

Updated kit
-----------

``make kit-update`` runs ``scripts/kit_update.py``, which writes the updated
kit under ``build/kit_update``. Nothing of the kit is copied into the
repository.

The banned cells are found in the standard-cell Liberty of each corner by
query. A buffer or inverter is a combinational cell with one input and one
output whose function is that input or its inverse, and its drive is the
number at the end of its name. The scan flops are the cells with a
``test_cell`` group, and the one of lowest drive is the one whose clocked
output (the stronger, where it has two) has the highest resistance, taken as the slope of its delay against
load at the middle input slew, averaged over rise and fall. The query must give
the same cells at all three corners, and exactly the cells that the release
names, or the script stops. ``make kit-update-bad`` runs it on a copy of the
typical Liberty in which ``sg13g2_buf_2`` is renamed to a drive-1 clock buffer,
and passes only when the script stops with ``the query differs from the
release``.

.. list-table::
   :header-rows: 1

   * - Cell
     - Found as
   * - ``sg13g2_buf_1``
     - buffer of drive 1
   * - ``sg13g2_inv_1``
     - inverter of drive 1
   * - ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
       ``sg13g2_dlygate4sd3_1``
     - delay gates, buffers of drive 1
   * - ``sg13g2_sdfrbpq_1``
     - scan flop of the lowest drive (2.55 ns/pF at typical, against 2.50 for
       ``sg13g2_sdfrbp_1``, the next)

The script writes:

.. list-table::
   :header-rows: 1

   * - File under ``build/kit_update``
     - Contents
   * - ``dont_use.txt``
     - the banned cells, one a line, for the checks
   * - ``platform/ihp-sg13g2/config.mk``
     - the platform's settings with the banned cells added to
       ``DONT_USE_CELLS`` and ``sg13g2_buf_2`` as the smallest buffer
   * - ``platform/ihp-sg13g2/setRC.tcl``
     - the flow's RC settings with the capacitance of Metal1 to Metal5 and of
       the signal and clock wire estimates times 1.12
   * - ``platform/ihp-sg13g2/rcx_patterns.rules``
     - the flow's extraction rules, updated
   * - ``rcx/IHP_rcx_patterns.rules``
     - the kit's extraction rules that sign-off uses, updated
   * - ``rcx/IHP_rcx_patterns_max.rules``, ``_min.rules``
     - the updated rules with all capacitance times 1.12 and 0.88, for the
       ECO's own timing at the slow and fast corners
   * - ``platform/ihp-sg13g2/*``
     - links to the rest of the installed platform

In the extraction rules every table of Metal1 to Metal5 other than the
resistance tables (``OVER``, ``UNDER``, ``DIAGUNDER`` and ``OVERUNDER``) has
its coupling and fringe columns scaled. Spacing and resistance are kept, and
so are the tables of TopMetal1 and TopMetal2. ``make kit-update-check``
extracts the start database with the kit's rules and with the updated ones
and compares every net. On run r07's routed database all 37,200 nets of
0.5 fF or more came out exactly 1.12 times higher, among them the largest,
``net17565``, at 416.8 and 466.8 fF.

Sign-off times the slow corner with 12% more and the fast corner with 12%
less capacitance than its rules give. The ECO's own timing does the same with
the ``_max`` and ``_min`` rules, and on run r07's database it gave sign-off's
worst setup slack at the slow corner (-0.214 ns) to the picosecond and a hold
slack at the fast corner 6 ps better than sign-off's.

ECO stages
----------

The ECO starts from the frozen final database. ``ECO_START`` names it
(default ``build/flow/results/ihp-sg13g2/rfe/base/6_final.odb``, with its SDC
beside it), and every stage writes to the flow variant ``eco``
(``ECO_VARIANT``). ``make eco`` runs the stages in turn.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Work
     - Result
   * - ``kit-update``
     - ``scripts/kit_update.py``
     - the updated kit
     - ``build/kit_update``
   * - ``eco-time``
     - ``eco/extract.tcl``, ``eco/time.tcl``
     - the start database extracted with the updated rules at each corner,
       setup and hold by mode and corner (one session each), slew and
       capacitance misses, the clock figures and the banned-cell count
     - ``eco_start_timing.txt`` in the variant's reports
   * - ``eco-swap``
     - ``eco/swap.tcl``
     - every banned cell replaced by an allowed size, only the replaced cells
       legalized, slew, capacitance, setup and hold repaired with allowed
       cells, the touched nets listed and their wires removed
     - ``eco_1_swap.odb``
   * - ``eco-route``
     - ``eco/route.tcl``
     - global and detailed routing of the touched nets, antennas repaired,
       an electrical round on the extracted routed wires, fill and supplies
     - ``6_1_fill.odb``
   * - ``eco-finish``
     - the flow's final report and GDS on the updated platform
     - final database, DEF, netlist, SPEF and GDS
     - ``6_final.*``
   * - ``eco-final-time``
     - as ``eco-time``
     - the ECO database under the new capacitance
     - ``eco_final_timing.txt``

The replacements keep each instance's name and connections:
``sg13g2_buf_1`` by ``sg13g2_buf_2``, ``sg13g2_inv_1`` by ``sg13g2_inv_2``,
``sg13g2_sdfrbpq_1`` by ``sg13g2_sdfrbpq_2`` (five sites wider), and each
delay gate by ``sg13g2_buf_2``. Hold repair then restores the delay that the
delay gates gave with buffers of drive 2 and more, in front of the capture
pins. Every other cell is locked while the detailed placer legalizes the
replaced cells, and placed again after it, and the same is done for the cells
that repair adds or resizes. The stage reads the slow and fast corners
together, with the extracted parasitics of the start database at each corner
(``read_spef -corner``) and then the flow's constraints, so that the port
budgets count from the register nearest the mean clock arrival on those
wires, as sign-off picks it. Read before the parasitics, as until commit
ed1c07e, the constraints picked it on pin loads alone. Nets that the stage
changes get placement estimates from the updated RC settings.

Repair sees a net as a Steiner tree, which misses the detours that routing
takes around the bank columns. ``repair_design`` therefore runs with 30% slew
and capacitance margin, and a net that is still over its limit on its
extracted wires gets an ``sg13g2_buf_4`` next to its driver. So does every
SRAM data output above 60% of its 64 fF limit, because the detailed router
also rips up and reroutes nets that the ECO does not touch: in run r15 the
mask SRAM's ``A_DOUT[17]`` went from 49.2 fF (77%) to 65.4 fF. Setup is
repaired to 0.05 ns and hold to 0.05 ns (``ECO_SETUP_MARGIN``,
``ECO_HOLD_MARGIN``).

A net is touched when it is new, when its pins changed, or when one of its
cells moved or changed size. The swap stage removes the wires of the touched
nets and keeps those of the others. The global router routes only nets
without wires, so in the routing stage it routes the touched nets around the
kept wires, and the detailed router then routes them in turn. Antennas are
repaired with diodes and the detailed router is run again, at most five
times. The routed database is then extracted with the updated slow-corner
rules as sign-off reads them, on a written copy in a session of its own, and
every net over its slew or capacitance limit, and every SRAM data output above
95% of 64 fF, gets a strong buffer of its own (``sg13g2_buf_4`` 12 um outside
an SRAM's pin edge, ``sg13g2_buf_8`` at any other driver). Only the new
buffers are legalized, the nets whose pins changed are routed again in the
router's incremental mode within the same session, antennas are repaired
again, and the database is extracted once more to report what is left.

The same round (``eco/route_round.tcl``) restores the SRAM clock lead. Under
the late kit the leads rise after routing: the new capacitance and the
rerouted clock leaves of the swapped scan flops slow the register tree more
than the SRAM branch, and in run r16 pairs 0 and 3 ended at 1.301 and
1.318 ns against the 1.0 to 1.3 ns target, while the swap stage, on the start
database's wires, still read pair 3 at 1.226 ns. The round reads each pair's
lead as the clock figures read it (slow corner, extracted wires, no
on-chip-variation derates). A pair within 0.03 ns of either end gets the edit, among a delay
stage ahead of its two SRAM clock pins as ``sg13g2_buf_4`` (about 0.135 ns),
``_8`` or ``_16`` and a new drive for one of the two stages ahead of the SRAM
clock pins among ``sg13g2_buf_4``, ``_8`` and ``_16``, that leaves the lead
furthest inside the target, if any edit improves it (``flow/sram_lead.tcl``,
shared with the frozen flow's routed repair); where no single edit keeps the
0.03 ns margin at both ends, a stage together with a new drive is taken if it
does better. A delay stage shortens the lead, and a stronger stage ahead of
the SRAM clock pins lengthens it. On r16's ECO database the round took the pairs from
1.118-1.301, 1.216-1.292, 1.222-1.293 and 1.227-1.318 ns to 1.090-1.273,
1.083-1.158, 1.086-1.158 and 1.090-1.181 ns after rerouting (three stages and
one resized stage, nine nets routed again).

The round also reads every clock pin's slew at the typical corner, where the
clock figures hold it under 0.12 ns (sign-off's 0.15 ns less the 0.03 ns
margin): a copy of the routed database is extracted with the updated typical
rules and timed in a session of its own (``eco/clock_slew.tcl``), and a clock
net with a pin over 0.115 ns gets the next drive up for its driver,
``sg13g2_buf_8`` for an ``sg13g2_buf_4`` and ``sg13g2_buf_16`` for an
``sg13g2_buf_8``. An ``sg13g2_buf_16`` with two loads or more gets a twin on
its input net, which takes the half of its loads on one side, split along
their wider spread. This came after run r36, whose root delay stage
``clock_root_delay20011`` read 0.123 ns and had no stronger size; in run r39
the root delay stage ``clock_root_delay19967`` (0.1215 ns) gave three of its
six loads to its twin. A driver with one load is left as it is and
reported. The
rerouting of the swapped flops' clock nets gave some of them up to twice their
wire and an antenna diode: 0.136 ns at one of pair 1's write-data registers in
run r29 and 0.140 ns on channel 0's leaf in run r30, whose frozen databases
read 0.112 and 0.106 ns. Trial t9 ran the routing stage of r30 with this step:
channel 0's leaf driver went from ``sg13g2_buf_8`` to ``_16`` and left the
list, and the SRAM branch's hub (``sg13g2_buf_16``, 0.1325 ns, split at the
tree step since r31) stayed.

The round makes its edits in an order, because each moves what the next one
reads. The clock drivers are resized first, since a stronger driver clocks
its registers earlier: in run r33 the round chose pair 0's lead edit, then
resized channel 0's leaf driver, which clocked pair 0's launch registers
earlier and left its earliest lead at 1.024 ns. The leads are then read again
and their edits chosen, the nets over their limits are buffered, and hold is
repaired last, to 0.05 ns at the fast corner (``ECO_HOLD_MARGIN``) with setup
kept, from cells that the late kit allows (the swap stage's list of banned
cells; run r36's round, without it, left six banned delay cells). For this the round extracts the routed copy with the updated slow and
fast rules in sessions of their own, reads both corners and then the
constraints, as the swap stage does. The swap stage repairs hold on the start
database's wires only, and sign-off's ECO hold at the fast corner had been
+0.007, +0.0004 and +0.001 ns in runs r29, r32 and r33, and -0.008 ns in run
r31. The round is skipped when nothing is over, no lead is near its limit,
no clock pin is over the aim and hold keeps its margin. The router's incremental mode across
sessions was tried first and served worse: nets
made in an earlier session got no route, and a window opened across the
edits sent 49 nets of one bank channel on detours of over twice their length.

The finish runs the flow's own final report and GDS on the variant ``eco``
with ``PLATFORM_DIR`` set to the updated platform, so that its SPEF is
extracted with the updated rules.

Sign-off
--------

``signoff/rfe_eco.toml`` includes the same locked limits as the frozen
design. Its ``[files]`` name the frozen synthesized netlist, against which
the ECO's final netlist must be equivalent, and the ECO's database and GDS.
Each corner gets the updated extraction rules by a second ``[[corner]]``
entry of the same name. Its ``[frozen]`` table starts from the frozen final
database and keeps the logic, the pins, the pin order and the outline. The
logic check allows resized cells and added buffers, and every register keeps
its name, so no name is listed under ``except``. Placement and the clock
tree are not kept, since the replaced flops and their clock pins move. The
modes, macros, structure allowances, crossings, inserted scan ports and
coverage exclusions are those of ``signoff/rfe.toml``, with the same reasons.

ECO targets
-----------

``make eco-checks`` runs the checks of the targets that only the ECO has, on
the ECO's final database. ``make eco-bad-inputs`` shows each of its own
checks fail on a bad input: the kit update on a Liberty with one more drive-1
buffer, the macro check on a copy of the start database with bank 3 moved by
one row, and the banned-cell check on the frozen database.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Check
   * - banned instances
     - none
     - ``eco-banned``: ``banned_cells.py --enforce``, and every cell of
       ``dont_use.txt`` is among those it counts
   * - hold buffers
     - under 8% of the cell area
     - ``eco-layout``: ``layout_figures.py`` on the ECO database
   * - clock insertion and register skew, new capacitance
     - at most 3.0 ns and 0.6 ns
     - ``eco-clock``: ``clock_figures.tcl`` at each corner with the ECO
       database's own extraction
   * - port register arrival at slow and SRAM lead of each pair
     - 2.6 to 3.0 ns and 1.0 to 1.3 ns, each with 0.03 ns kept at both ends
     - ``eco-clock``, as above
   * - port timing against the neighbours' trees
     - setup and hold slack at least 0 at the slow and fast corners
     - ``eco-ports``: ``port_timing.tcl`` on the ECO database's own
       extraction, the fast corner scaled by the slow corner's register mean
   * - macros
     - the ten macros at their frozen places and orientations
     - ``eco-macros``: ``eco_macros.py``, start against ECO database

Trial on run r07
----------------

The frozen database of the closing run does not exist yet, so the stages were
tried on the routed database of run r07 (variant ``ctsfix``, flow of commit
7fda196) with ``make eco ECO_START=build/flow/results/ihp-sg13g2/rfe/ctsfix/6_final.odb``,
on four threads. The fourth trial ran the scripts of commit 738c642. The
figures below are the own timing of stage a and of the final database, with
the slow corner at 1.12 and the fast corner at 0.88 times the updated rules'
capacitance.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07 under the new capacitance
     - after the ECO
   * - banned instances
     - 12,363 (4,979 ``sdfrbpq_1``, 4,035 ``buf_1``, 3,139 ``inv_1``, 210
       ``dlygate4sd3_1``)
     - 0
   * - setup, ``func``, slow / typical / fast
     - -0.214 ns (1 endpoint) / +2.194 / +2.852
     - +0.479 / +2.347 / +2.957
   * - setup, ``shift``, slow
     - +4.332 ns
     - +4.315 ns
   * - hold, both modes, slow / typical / fast
     - +0.075 / +0.017 / -0.016 ns (1 endpoint, ``scan_in[1]``)
     - +0.154 / +0.083 / +0.028
   * - slew misses, slow / typical / fast
     - 20 / 0 / 0
     - 0 / 0 / 0
   * - capacitance misses, slow / typical / fast
     - 15 / 7 / 1
     - 0 / 0 / 0
   * - clock insertion, register skew, slow
     - 2.933 ns, 0.390 ns
     - 2.933 ns, 0.389 ns
   * - port registers, slow
     - 2.665 to 2.862 ns
     - 2.670 to 2.866 ns
   * - hold buffers, share of cell area
     - 0.504% (679,872 um² of cells)
     - 0.329% (703,690 um² of cells)

The swap replaced 12,363 cells, and legalization moved them by 0.7 um on
average and 49 um at most. Repair added 48 buffers for slew and capacitance,
6 driver buffers (2 over-limit nets, 4 SRAM outputs) and 45 hold buffers
(``sg13g2_buf_2``, 408 um², a median of 20 um from the pin they feed).
23,844 nets were touched and routed again. The detailed router ended with no
violation, and after it 105 nets broke an antenna rule. Five rounds of repair
brought that to 10, 3, 3, 1 and none.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
   * - ``eco-time`` (three extractions, six timing sessions, clock figures)
     - 2.5 min
   * - ``eco-swap``
     - 41 s
   * - ``eco-route`` (first detailed route about 15 min, antenna rounds the
       rest)
     - 41.5 min
   * - ``eco-finish``
     - 2.4 min
   * - ``eco-final-time``
     - 2.5 min

``signoff run signoff/rfe_eco.toml -D start=ctsfix`` with ``--only`` frozen,
equiv, structure, crossings, placement, macros, grid, routing, antenna,
parasitics, slack, electrical, clocks, sdc, constrained, exceptions and
corners passed every one of them, with a setup slack of +0.479 ns and a hold
slack of +0.040 ns. ``make eco-checks`` passed on the same database. The
function checks, power, IR drop, DRC and LVS were not run on the trial.

Three trials came before. In the first, the global router's incremental
mode, opened in the routing stage, gave the 62 nets that repair had made in
the swap stage no route, and they were left open. In the second, the
incremental window was opened across the edits of the swap stage, and 265
nets came out over 1.5 times their frozen length (49 over twice), most of
them in the channel of pair 3, which gave -0.899 ns of setup at slow and 25
slew misses. The third (commit c0a7bed) passed the same sign-off checks but
electrical: one SRAM data output (``u_halftone.u_mask_sram.u_macro/A_DOUT[19]``)
carried 64.56 fF at slow against 64 fF after its neighbours were rerouted,
which the own timing did not report. The SRAM output rule of the swap stage
followed from it.

On the frozen database
----------------------

Run r13 ran the ECO on the closing frozen database (run r12): 12,216 banned
instances to none, slow setup from -0.440 ns under the new capacitance to
+0.454 ns, hold +0.030 ns at fast, three hold buffers, all ten macros in their
frozen places. Its sign-off passed every check but electrical, where one
write-data net (``_46450_/Y``, an ``sg13g2_nor2_2``) carried 310.4 fF at slow
against 300 fF after rerouting. The swap stage therefore also buffers every
data driver above 85% of its 0.3 pF limit, and leaves the clock tree, its
gates and the strong buffers and inverters alone: run r14 applied the limit
to the clock trunks too and broke the tree (4.4 ns of insertion). The run
records give the figures.

Run r15 then failed electrical on one mask SRAM output (65.38 fF against
64 fF) that the router had rerouted although no edit touched it, which led to
the 60% rule of the swap stage and to the routing stage's round on extracted
wires. Run r16 showed the SRAM leads rising over 1.3 ns after the ECO's
routing (pair 3 at 1.318 ns), which led to the round's lead step.

Run r17's ECO is the closing one, on the closing frozen database (run r17,
commit 4dbeccd) with the ECO stages of commit fe5fe47: 12,263 banned
instances to none, slow setup from +0.106 ns under the new capacitance to
+0.609 ns, hold +0.055 ns at fast, three hold buffers, 125 nets buffered in
the swap stage, and in the routing round one stage resized for pair 0, one
delay stage each for pairs 1 to 3 and one buffer on a net over its limit.
The SRAM leads ended at 1.066 to 1.260 ns, insertion at 2.899 ns, skew at
0.352 ns and the port registers at 2.690 to 2.837 ns at slow. Sign-off gave
``SIGNOFF PASS rfe_eco`` with 29 checks, and every ECO check passed.
