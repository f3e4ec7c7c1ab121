r30 to r32: the ECO's clock-pin slew and release 1.1
====================================================

Runs r30 to r32 were ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout with an empty HOME, four threads to the tree and eight after. Trials
c30 and c31 ran the tree step alone (``do-cts``, four threads) on r29's placed
database, which the runs reproduced exactly up to the tree step. Trial t9 ran
the ECO's routing stage alone (four threads) on r30's swap database. Each
attempt aimed at the clock-pin slew at the typical corner, which the own clock
figures hold under 0.12 ns (sign-off's 0.15 ns less the 0.03 ns margin) and
which r29's ECO database read at 0.136 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Outcome
   * - c30
     - 7ce92b6, then ca216ad
     - a trim buffer drives one cluster of a net's early registers (within
       100 um)
     - first stopped on a variable that the hook's procedure could not see;
       then no trim net spans more than 99 um (three pair 1 trims spanned
       435 to 458 um in r29); estimate figures as r29's
   * - r30
     - ca216ad
     - as c30
     - both databases signed off; frozen typical slew 0.121 ns at the SRAM
       branch's hub; ECO typical slew 0.140 ns on channel 0's leaf
   * - c31
     - d3bf5b2
     - the SRAM branch's hub gets a second stage
     - estimate figures pass but pair 0's lead, 1.140 to 1.280 ns
   * - r31
     - d3bf5b2
     - as c31
     - frozen database signed off; its own clock figures miss pair 0's lead
       at 1.024 ns against the 1.03 ns margin; ECO below
   * - t9
     - 98dcf64 on r30's swap database
     - ECO routing round resizes clock drivers over 0.115 ns at the typical
       corner
     - channel 0's leaf driver resized; only the unsplit SRAM hub (r30's
       tree) left over the aim
   * - r32
     - 98dcf64
     - as c31 and t9
     - both databases signed off; frozen own clock figures miss pair 0's
       lead margin (1.025 ns); every ECO check passes (typical slew
       0.118 ns), ECO hold +0.0004 ns
   * - r33
     - 4ebc230
     - lead round may take a stage together with a new drive
     - frozen database signed off with every own check passing; ECO below

Cause in r29's ECO database
---------------------------

The worst pins were six of pair 1's write-data registers on one net, driven by
an ``sg13g2_buf_4`` launch trim (``clock_launch_delay20194``) that the tree
step placed at the centre of its registers: one at (1228, 244) and five at
y = 622 to 660 um, on both sides of bank 1. Read with ``report_net`` on
sign-off's typical parasitics:

.. code-block:: text

   frozen  clock_launch_delay_net20193  wire 0.0561 pF  driver slew 0.0900 ns  worst pin 0.0918 ns
   ECO     clock_launch_delay_net20193  wire 0.1028 pF  driver slew 0.1326 ns  worst pin 0.1363 ns

The ECO swaps every ``sg13g2_sdfrbpq_1`` for ``_2``, which moves the registers
and reroutes their clock nets around the kept wires; this one came back with
83% more wire. Two more pair 1 trims spanned 435 and 458 um.

Attempt: trim clusters (r30)
----------------------------

Since ca216ad a net's early registers are split into clusters whose members
lie within 100 um of another member, each with its own trim buffer (313 trims
against 305). r30's frozen database:

.. code-block:: text

   SIGNOFF PASS rfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: power_mw=38.949 setup_slack_ns=0.42551 hold_slack_ns=0.009031
   clock_figures: typical clock_slew_other_pins          0.121 ns  limit at most 0.150, margin 0.03  MISS
   clock_figures: typical worst clock slews at u_band.g_bank[3].u_sram.u_macro/A_CLK and sram_clock_u_pattern_1/A

The new worst pin is the far load of the SRAM branch's hub
(``sram_clock_trunk_4``, ``sg13g2_buf_16``), which drives six chains over
0.220 pF of wire from (1349, 709) to y = 370 and y = 1132 um. r29 read the same
net at 0.111 ns with the same wire capacitance; the routed path differed. Every
other own clock figure kept its margin (insertion 2.819 ns, skew 0.453 ns,
port registers 2.658 to 2.819 ns, leads 1.075 to 1.254 ns).

r30's ECO database:

.. code-block:: text

   SIGNOFF PASS rfe_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   figures: power_mw=39.879 setup_slack_ns=0.53623 hold_slack_ns=0.010144
   clock_figures: typical clock_slew_other_pins          0.140 ns  limit at most 0.150, margin 0.03  MISS
   clock_figures: typical worst clock slews at u_band.g_bank[3].u_sram.u_macro/A_CLK and ANTENNA_293/A

``ANTENNA_293`` is a diode that the ECO's antenna repair put on channel 0's
leaf ``clknet_1_1__leaf_clk_core_channel0`` (``sg13g2_buf_8`` at (957, 263),
three registers, one of them 210 um away at (977, 472)). The leaf came back from
the ECO's rerouting with 0.152 pF of wire; the frozen database read its far
register at 0.106 ns. The other ECO clock figures kept their margins
(insertion 2.861 ns, skew 0.440 ns, port registers 2.718 to 2.861 ns, leads
1.041 to 1.268 ns).

Attempt: the SRAM hub's second stage (r31)
------------------------------------------

Since d3bf5b2 the SRAM branch's hub is split like the register hub: a second
``sg13g2_buf_16`` beside it takes the lower half of its six loads. At the tree
step (c31) the SRAM clocks arrived earlier and the lead steps came out
coarser: pair 0 led by 1.140 to 1.280 ns on the estimate, against 1.099 to
1.239 ns in r29.

r31's frozen database:

.. code-block:: text

   SIGNOFF PASS rfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: power_mw=38.968 setup_slack_ns=0.37121 hold_slack_ns=0.019903
   clock_figures: slow    sram_lead_pair0_least          1.024 ns  limit 1.0 to 1.3, margin 0.03  MISS
   clock_figures: typical clock_slew_other_pins          0.118 ns  limit at most 0.150, margin 0.03  ok
   clock_figures: typical worst clock slews at u_halftone.u_mask_sram.u_macro/A_CLK and ANTENNA_89/A

The routed repair's lead round read pair 0's window 0.203 ns wide, which no
single edit places inside 1.03 to 1.27 ns:

.. code-block:: text

   route_repair: pair0 SRAM lead 1.124 to 1.327 ns
   route_repair: pair0 a delay stage of sg13g2_buf_4 would give 0.999 to 1.201 ns
   route_repair: pair0 a delay stage of sg13g2_buf_8 would give 1.028 to 1.230 ns
   route_repair: pair0 a delay stage of sg13g2_buf_16 would give 1.015 to 1.217 ns
   route_repair: pair0 sram_clock_pair0_3 as sg13g2_buf_8 would give 1.158 to 1.361 ns
   route_repair: pair0 sram_clock_delay20187 as sg13g2_buf_8 would give 1.162 to 1.365 ns
   route_repair: pair0 delay stage of sg13g2_buf_8 chosen

r31's ECO ran with the ECO scripts of d3bf5b2, before the resize step. It
kept every lead inside its margin (pair 0 at 1.031 to 1.241 ns after its
routing round) but not the slew, and sign-off failed on one hold path:

.. code-block:: text

   SIGNOFF FAIL rfe_eco (not signed off): 28 passed; failed: slack; not applicable: lock, rebuilt, levels, faults, record
   figures: power_mw=39.887 setup_slack_ns=0.60213 hold_slack_ns=-0.008094

The failing path runs from the input ``scan_in[1]`` through two hold buffers
to ``u_cmd_in.spare_word[91]/SCD`` at the fast corner in mode func. That
register is clocked at 1.241 ns, behind eight ``clock_branch_delay`` stages on
the west trunk and two port trims. The ECO checks ``eco-banned``,
``eco-layout``, ``eco-ports`` and ``eco-macros`` passed. The own clock
figures read:

.. code-block:: text

   clock_figures: slow    insertion_max                  2.850 ns  limit at most 3.0, margin 0.03  ok
   clock_figures: slow    register_skew                  0.436 ns  limit at most 0.6, margin 0.03  ok
   clock_figures: typical clock_slew_other_pins          0.142 ns  limit at most 0.150, margin 0.03  MISS
   clock_figures: typical worst clock slews at u_band.g_bank[0].u_sram.u_macro/A_CLK and ANTENNA_89/A

A stage together with a new drive for one of the last stages would fit (for
instance an ``sg13g2_buf_16`` stage, 1.015 to 1.217 ns, with
``sram_clock_delay20187`` as ``sg13g2_buf_8``, +0.038 ns), but the round tries
one edit at a time. Every other own clock figure kept its margin (insertion
2.817 ns, skew 0.452 ns, port registers 2.659 to 2.817 ns).

Since the commit after d2e4d33 the lead round also tries a stage together
with a new drive for one of the two last stages, and takes it where no single
edit keeps the 0.03 ns margin and it does better. It was tried on r31's final
frozen database with sign-off's slow parasitics (``lead_plan`` for pairs 0
and 3, nothing applied), where the combinations ran and a single edit still
won:

.. code-block:: text

   lead_test: pair0 SRAM lead 1.024 to 1.227 ns
   lead_test: pair0 a delay stage of sg13g2_buf_8 with sram_clock_pair0_3 as sg13g2_buf_8 would give 0.969 to 1.172 ns
   lead_test: pair0 sram_clock_pair0_3 as sg13g2_buf_16 would give 1.051 to 1.253 ns
   lead_test: pair0 sram_clock_pair0_3 as sg13g2_buf_16 chosen

No full run has used it yet.

Attempt: clock drivers resized in the ECO's round (t9, r32)
-----------------------------------------------------------

Since 98dcf64 the ECO's routing round times every clock pin at the typical
corner on a copy extracted by the updated typical rules, in a session of its
own (``eco/clock_slew.tcl``), and gives a clock net with a pin over 0.115 ns
the next drive up for its driver. On r30's swap database (t9):

.. code-block:: text

   eco_clock_slew: worst clock pin slew 0.1398 ns at the typical corner
   eco_route: clock net sram_clock_trunk_4_net of sram_clock_trunk_4 (sg13g2_buf_16) reads 0.1325 ns at the typical corner
   eco_route: clock net clock_root_delay_net20014 of clock_root_delay20015 (sg13g2_buf_16) reads 0.1162 ns at the typical corner
   eco_route: clock net clknet_1_1__leaf_clk_core_channel0 of clkbuf_1_1__f_clk_core_channel0 (sg13g2_buf_8) reads 0.1398 ns at the typical corner
   eco_route: clock driver sram_clock_trunk_4 is sg13g2_buf_16, which has no stronger buffer here, left to the checks
   ...
   eco_clock_slew: worst clock pin slew 0.1325 ns at the typical corner
   eco_route: 2 clock nets over the typical slew aim after the round

The SRAM hub left over the aim is r30's unsplit one; r31's tree splits it.
The trial stopped after the routing stage and was not signed off.

r32 ran 98dcf64 from a clean checkout. Its frozen part repeated r31's within
a few picoseconds, and the own clock figures again missed pair 0's lead:

.. code-block:: text

   SIGNOFF PASS rfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: power_mw=38.959 setup_slack_ns=0.3901 hold_slack_ns=0.014404
   clock_figures: slow    sram_lead_pair0_least          1.025 ns  limit 1.0 to 1.3, margin 0.03  MISS

Its ECO routing round read the worst clock pin at 0.1183 ns, on a root
delay stage's net (``sg13g2_buf_16``, left as it is), and resized nothing.
Channel 0's leaf stayed under the aim this time. Every ECO check passed:

.. code-block:: text

   SIGNOFF PASS rfe_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   figures: power_mw=39.866 setup_slack_ns=0.53066 hold_slack_ns=0.000398
   ECO check eco-banned: PASS
   ECO check eco-layout: PASS
   ECO check eco-clock: PASS
   ECO check eco-ports: PASS
   ECO check eco-macros: PASS
   clock_figures: slow    insertion_max                  2.868 ns  limit at most 3.0, margin 0.03  ok
   clock_figures: slow    register_skew                  0.453 ns  limit at most 0.6, margin 0.03  ok
   clock_figures: slow    port_register_earliest         2.713 ns  limit 2.6 to 3.0, margin 0.03  ok
   clock_figures: typical clock_slew_other_pins          0.118 ns  limit at most 0.150, margin 0.03  ok

Sign-off's hold slack on r32's ECO database is +0.0004 ns. That passes, but
with almost nothing to spare.

Release 1.1
-----------

Release 1.1 is commit bc919c3, whose flow, RTL and constraints are r29's
(17588d0) and which holds r29's ``runs/signoff.csv``. In a checkout of
bc919c3 holding r29's databases:

.. code-block:: text

   signoff run signoff/rfe.toml --release -D variant=base       SIGNOFF PASS rfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff run signoff/rfe_eco.toml --release -D start=base     SIGNOFF PASS rfe_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The views were checked in r29's checkout of 17588d0 (run record "t7 to r29");
bc919c3 changes no script. Release 1.1 lists the ECO database's typical
clock-pin slew (0.136 ns against the 0.120 ns aim, ``eco-clock``) after the
attempts above.

Run r33
-------

r33 ran ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
4ebc230. Its frozen database passed sign-off and every own check:

.. code-block:: text

   SIGNOFF PASS rfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: power_mw=38.958 setup_slack_ns=0.40132 hold_slack_ns=0.018082
   clock_figures: slow    insertion_max                  2.817 ns  limit at most 3.0, margin 0.03  ok
   clock_figures: slow    register_skew                  0.457 ns  limit at most 0.6, margin 0.03  ok
   clock_figures: slow    port_register_earliest         2.659 ns  limit 2.6 to 3.0, margin 0.03  ok
   clock_figures: slow    sram_lead_pair0_least          1.034 ns  limit 1.0 to 1.3, margin 0.03  ok
   clock_figures: typical clock_slew_other_pins          0.118 ns  limit at most 0.150, margin 0.03  ok

Its routed repair read pair 0's window at 1.135 to 1.337 ns, 0.011 ns later
than r31's, and a single ``sg13g2_buf_8`` stage kept the margin (1.034 to
1.236 ns). So the combined edit was weighed but not taken, and the pass owes
as much to the routing as to the change. Port timing against the neighbours
held (hold +0.346 and +0.373 ns at slow, +0.063 and +0.101 ns at fast).

r33's ECO routing round read channel 0's leaf at 0.1499 ns at the typical
corner, resized its driver from ``sg13g2_buf_8`` to ``_16``, and left only a
root delay stage's net (0.1159 ns, ``sg13g2_buf_16``) over the 0.115 ns aim.
But it had chosen pair 0's lead edit before the resize, and on timing from
before it:

.. code-block:: text

   eco_route: pair0 SRAM lead 1.059 to 1.272 ns
   eco_route: pair0 route_repair_sram_clock_delay_020729 as sg13g2_buf_4 chosen
   eco_route: clock driver clkbuf_1_1__f_clk_core_channel0 resized from sg13g2_buf_8 to sg13g2_buf_16
   eco_route: pair0 SRAM lead 1.024 to 1.166 ns

Channel 0's leaf clocks some of pair 0's launch registers (bank 1's address
and enable). The stronger driver clocked them earlier, and the ECO database's
own clock figures (``eco-final-time``, which runs the same script that
``eco-clock`` runs) read:

.. code-block:: text

   clock_figures: slow    insertion_max                  2.857 ns  limit at most 3.0, margin 0.03  ok
   clock_figures: slow    register_skew                  0.449 ns  limit at most 0.6, margin 0.03  ok
   clock_figures: slow    sram_lead_pair0_least          1.024 ns  limit 1.0 to 1.3, margin 0.03  MISS
   clock_figures: typical clock_slew_other_pins          0.116 ns  limit at most 0.150, margin 0.03  ok

Sign-off and the other ECO checks passed:

.. code-block:: text

   SIGNOFF PASS rfe_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   figures: power_mw=39.918 setup_slack_ns=0.61449 hold_slack_ns=0.001406
   ECO check eco-banned: PASS
   ECO check eco-layout: PASS
   ECO check eco-clock: OPEN, listed in signoff/pending
   ECO check eco-ports: PASS
   ECO check eco-macros: PASS

The round should make its clock-driver resizes before it weighs the lead
edits; that order has not been tried.
