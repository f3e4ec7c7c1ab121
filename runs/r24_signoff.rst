t7 to r29: pair 1's tree by region, the routed lead round and release 1.1
==========================================================================

Runs r24 to r27 were ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout with an empty HOME, four threads to the tree and eight after. Trials
t7 and t8 ran the tree step alone (``do-cts``, four threads) on r23's placed
database, which r24 reproduced exactly up to the tree step.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Outcome
   * - t7
     - e1d9aca with the change uncommitted
     - pair 1's gate split by region, path between regions by hops
     - the channel 0 group took a five-stage path round the west zone; the
       split taps joined the global balance and set its target at
       2.685 ns, so the root took no stage and pairs 0 and 2 led by under
       1.0 ns; typical clock-pin slew 0.107 ns
   * - t8
     - e1d9aca with the change uncommitted
     - shortest path by length, split taps balanced among themselves first,
       late branches moved towards the median first
     - typical slew 0.149 ns at a halftone trim buffer: the median pass left
       one trunk stage driving 1,200 um; the median pass was taken out
   * - r24
     - 0e9c149
     - pair 1's gate split by region (t8 without the median pass), sign-off's
       clock-slew rows out of the pending list
     - frozen database signed off (SIGNOFF PASS rfe, 28 checks); own clock
       figures missed at four places (below); stopped in its ECO
   * - r25
     - e4e4c1f, then 17f2f6e
     - port trim floor 2.75 ns; ECO lead edit chosen by margin
     - stopped in synthesis each time, for the next change
   * - r26
     - b691709
     - SRAM lead round in the routed repair, second hub stage
     - stopped after the tree step: registers 2.242 to 2.871 ns on the
       estimate, 0.629 ns of skew
   * - r27
     - 12b26f0
     - early-register trim at 0.48 ns under the latest
     - every own clock figure passed on the frozen database; sign-off's slack
       check failed on one input-port hold path (-0.008 ns at the fast
       corner); stopped during the frozen DRC
   * - r28
     - 2ec436f
     - hold margin of the routed repair 0.05 ns
     - frozen database: every own check passed; sign-off's electrical check
       failed on one net at 300.3 fF against 300 fF (below)
   * - r29
     - 17588d0
     - routed repair buffers nets within 3% of their limits
     - both databases signed off (SIGNOFF PASS rfe, 28 checks, and
       rfe_eco, 29 checks); every own check and every ECO check but
       ``eco-clock`` passed; release runs and views passed in its checkout

Pair 1's gated tree
-------------------

The placement puts pair 1's 128 gated registers in its channel (57), the
spine (52), the west zone (17) and channel 0 (2). The tree builder took the
box of all of them, whose centre lies in bank 2, moved the gate from
(1185, 728) to (836, 474), in the 16 um gap between banks 1 and 2, and put most
branch points there too, 230 um from their registers on the other side of
bank 2. No other gate has a bank between its registers.

Since 0e9c149 such a gate drives an ``sg13g2_buf_16`` beside it and, from
that, a chain of ``sg13g2_buf_16`` stages through the free regions to a tap in
each region that holds its registers; each tap gets its own tree. On r23's
placement the tree step printed:

.. code-block:: text

   cts_regions: u_band.g_pair\[1\].u_clock_gate.u_cell          57 sinks in the channel1 region, tap at (759, 713)
   cts_regions: u_band.g_pair\[1\].u_clock_gate.u_cell          17 sinks in the west region, tap at (388, 670)
   cts_regions: u_band.g_pair\[1\].u_clock_gate.u_cell          52 sinks in the spine region, tap at (1232, 639)
   cts_regions: u_band.g_pair\[1\].u_clock_gate.u_cell           2 sinks in the channel0 region, tap at (1167, 246)
   cts_regions: u_band.g_pair\[1\].u_clock_gate.u_cell has bank 2 between its sinks, split by region

Own clock figures on the placement estimate after the tree step
(``clock_figures.tcl`` without parasitics, and ``tree_power.tcl`` with the
activity of r23's workload run):

.. list-table::
   :header-rows: 1

   * - Figure
     - r23
     - t7
     - t8
     - r24
   * - insertion, slow
     - 2.858 ns
     - 2.852 ns
     - 2.839 ns
     - 2.858 ns
   * - register skew, slow
     - 0.516 ns
     - 0.364 ns
     - 0.496 ns
     - 0.516 ns
   * - clock-pin slew, typical
     - 0.199 ns (pair 1 register)
     - 0.107 ns
     - 0.149 ns (halftone trim)
     - 0.120 ns (a trunk head)
   * - pair leads, slow
     - 1.098 to 1.263 ns
     - 0.961 to 1.234 ns
     - 1.104 to 1.250 ns
     - 1.098 to 1.260 ns
   * - clock network power
     - 10.44 mW
     - 10.26 mW
     - 10.28 mW
     - 10.44 mW

Run r24
-------

The frozen database passed every sign-off check, the clocks check among them:

.. code-block:: text

   SIGNOFF PASS rfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: power_mw=38.507 setup_slack_ns=0.36896 hold_slack_ns=0.026176

Its own clock figures on sign-off's extraction missed at the slow corner:

.. code-block:: text

   clock_figures: slow    register_skew                  0.567 ns  limit at most 0.6, margin 0.03  ok
   clock_figures: slow    port_register_earliest         2.625 ns  limit 2.6 to 3.0, margin 0.03  MISS
   clock_figures: slow    sram_lead_pair0_most           1.294 ns  limit 1.0 to 1.3, margin 0.03  MISS
   clock_figures: slow    sram_lead_pair1_most           1.311 ns  limit 1.0 to 1.3, margin 0.03  MISS
   clock_figures: slow    sram_lead_pair2_most           1.300 ns  limit 1.0 to 1.3, margin 0.03  MISS
   clock_figures: typical clock_slew_other_pins          0.129 ns  limit at most 0.150, margin 0.03  MISS

Causes, each read on the databases:

* Port registers. Extraction read the drain's video registers, behind five
  trunk stages and the read gate, 0.11 ns earlier than the estimate (r23:
  2.619 ns against 2.726 ns), and the other port registers 0.04 to 0.06 ns
  earlier. The trim floor was 2.70 ns on the estimate. Since e4e4c1f it is
  2.75 ns.
* SRAM leads. Against r23, the register trunk along channel 1 was routed on
  a detour (``clock_trunk_2_net`` 0.085 pF of wire against 0.045 pF, the hub
  net 0.236 pF against 0.197 pF), which made every branch below the hub about
  0.04 ns later while the SRAM branch kept its time: pair 0's earliest
  write-data register went from 2.666 to 2.722 ns, its SRAM clock stayed at
  1.521 ns. The estimates at the tree step were the same in both runs. Since
  b691709 the routed repair reads the leads on its extraction and makes the
  edit that leaves each pair near or over 1.3 ns furthest inside
  (``sram_lead.tcl``); on r24's database it chose an ``sg13g2_buf_8`` stage
  for pairs 0 to 2, which read 1.104 to 1.198, 1.068 to 1.215 and 1.066 to
  1.204 ns.
* Typical slew. The worst pin was a trunk head on the hub net, which drove
  eight trunk heads over 0.36 pF. Since b691709 the hub has a second stage
  for the lower half of its loads.

Run r26's tree step
-------------------

With the second hub stage the branches arrived earlier, the root took four
stages instead of five, and the port trims at the new floor lifted the port
registers to 2.871 ns:

.. code-block:: text

   cts_delay: 4 root delay stages, registers 2.242 to 2.736 ns, mean 2.525 ns, port registers from 2.383 ns
   cts_delay: port registers delayed on 129 clock nets, port registers 2.750 to 2.871 ns, registers 2.242 to 2.871 ns, mean 2.540 ns

0.629 ns of skew on the estimate, with extraction reading 0.05 ns more, would
miss the 0.6 ns limit, so the run was stopped. Since 12b26f0 registers more
than 0.48 ns before the latest get the trim stage too. Run on r26's tree
database by hand, that step trimmed 29 clock nets and read the registers at
2.403 to 2.881 ns.

Run r27
-------

The tree step trimmed 23 clock nets of early registers and read the registers
at 2.391 to 2.871 ns on the estimate. The routed repair's lead round found no
pair near 1.3 ns (pairs at 1.080 to 1.264 ns on its extraction) and made no
edit. On sign-off's extraction every own clock figure passed:

.. code-block:: text

   clock_figures: slow    insertion_max                  2.819 ns  limit at most 3.0, margin 0.03  ok
   clock_figures: slow    register_skew                  0.477 ns  limit at most 0.6, margin 0.03  ok
   clock_figures: slow    port_register_earliest         2.660 ns  limit 2.6 to 3.0, margin 0.03  ok
   clock_figures: slow    port_register_latest           2.819 ns  limit 2.6 to 3.0, margin 0.03  ok
   clock_figures: slow    sram_lead_pair0_least          1.079 ns  limit 1.0 to 1.3, margin 0.03  ok
   clock_figures: slow    sram_lead_pair1_most           1.263 ns  limit 1.0 to 1.3, margin 0.03  ok
   clock_figures: typical clock_slew_other_pins          0.112 ns  limit at most 0.150, margin 0.03  ok

Sign-off's slack check failed at the fast corner in both modes:

.. code-block:: text

   FAIL  slack        37 of 39 items passed
           fail hold/func/fast_1p32V_m40C: -0.007955 ns (at least 0), cmd_data[72] to u_cmd_in.spare_word[72]$_DFF_P_/D; 2 of 10727 endpoints miss, by 0.01065 ns in all

The capturing register took two port trim stages, so it is clocked 0.12 ns
later at the fast corner than without them, and the routed repair, with a
hold margin of 0.02 ns, had read the path above that margin. Since 2ec436f the
routed repair keeps 0.05 ns of hold margin. The run was stopped during its
frozen DRC, so that r28 had the machine.

Run r28
-------

The tree step was the same as r27's. The routed repair's hold round at
0.05 ns added 32 cells in its first round, and its lead round again found no
pair near 1.3 ns. Sign-off of the frozen database:

.. code-block:: text

   SIGNOFF FAIL rfe (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _43362_/Y 300.3 fF (at most 300)
   PASS  slack        39 of 39 items passed
   PASS  goals        4 of 4 items passed
   figures: power_mw=38.923 setup_slack_ns=0.340405 hold_slack_ns=0.016245

The net (``_00177_``, driven by an ``sg13g2_nor2_2``) runs 470 um from a
placement buffer in pair 3's channel to ``u_band.g_pair[2].write_data[31]``
in pair 2's, round the right column: 294.0 fF of wire and 6.3 fF of pins on
the routed repair's own extraction too, whose violator list, read at the pins'
smaller capacitance, did not show it. Since 17588d0 the repair's second
round takes its list with 3% more wire capacitance at the slow corner; on
r28's database that list holds ``_43362_/Y`` and ``_43179_/Y``.

Every own check passed. The clock figures at the slow corner:

.. code-block:: text

   clock_figures: slow    insertion_max                  2.818 ns  limit at most 3.0, margin 0.03  ok
   clock_figures: slow    register_skew                  0.474 ns  limit at most 0.6, margin 0.03  ok
   clock_figures: slow    port_register_earliest         2.655 ns  limit 2.6 to 3.0, margin 0.03  ok
   clock_figures: slow    port_register_latest           2.818 ns  limit 2.6 to 3.0, margin 0.03  ok
   clock_figures: slow    sram_lead_pair0_least          1.072 ns  limit 1.0 to 1.3, margin 0.03  ok
   clock_figures: slow    sram_lead_pair1_most           1.258 ns  limit 1.0 to 1.3, margin 0.03  ok
   clock_figures: slow    clock_slew_other_pins          0.182 ns  limit at most 2.5074, margin 0.03  ok

and sign-off's clock-pin slew at the typical corner was 111.66 ps at
``u_band.g_pair[1].write_data[41]$_DFF_P_/CLK``. Port timing against the
neighbours: hold +0.346 ns (command) and +0.413 ns (video) at slow, +0.063
and +0.114 ns at fast. The worst paths of each mode and corner are in
``r28_paths_*.txt`` and the layout picture was drawn from it, then replaced by r29's.

Run r29
-------

The tree step was the same as r27's and r28's. The routed repair's second
round, with the 3% guard, buffered 14 nets. Sign-off of the frozen database:

.. code-block:: text

   SIGNOFF PASS rfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: power_mw=38.937 setup_slack_ns=0.378455 hold_slack_ns=0.014305

The worst capacitance is 291.7 fF of 300 fF at
``u_band.g_pair[0].read_data[23]$_DFF_P_/Q``, the worst SRAM input slew
0.5545 ns of 0.5952 ns, the clock-pin slew at the typical corner 111.64 ps.
Every own check passed:

.. code-block:: text

   clock_figures: slow    insertion_max                  2.819 ns  limit at most 3.0, margin 0.03  ok
   clock_figures: slow    register_skew                  0.457 ns  limit at most 0.6, margin 0.03  ok
   clock_figures: slow    port_register_earliest         2.658 ns  limit 2.6 to 3.0, margin 0.03  ok
   clock_figures: slow    port_register_latest           2.819 ns  limit 2.6 to 3.0, margin 0.03  ok
   clock_figures: slow    sram_lead_pair0_least          1.072 ns  limit 1.0 to 1.3, margin 0.03  ok
   clock_figures: slow    sram_lead_pair1_most           1.263 ns  limit 1.0 to 1.3, margin 0.03  ok
   clock_figures: typical clock_slew_other_pins          0.112 ns  limit at most 0.150, margin 0.03  ok
   port_timing: slow  command  hold  worst slack   0.347 ns  ok
   port_timing: slow  video    hold  worst slack   0.422 ns  ok
   port_timing: fast  command  hold  worst slack   0.064 ns  ok
   port_timing: fast  video    hold  worst slack   0.116 ns  ok

Power by class on the sustained workload: clock network 10.52 mW,
sequential 14.50 mW, SRAMs 10.83 mW, combinational 3.08 mW, 38.94 mW in all.
The worst paths of each mode and corner are in ``r29_paths_*.txt``, and the
layout picture ``layout_routed.png`` is drawn from r29's frozen database.

r29's ECO
---------

The ECO ran from r29's frozen database within the same ``make signoff``. Its
routing round read the leads at up to 1.27 ns and chose a new drive for pair
0's and pair 3's last stages and an ``sg13g2_buf_8`` stage for pair 1
(``sram_lead.tcl``), which left the pairs at 1.057 to 1.248 ns after
rerouting. Sign-off:

.. code-block:: text

   SIGNOFF PASS rfe_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   figures: power_mw=39.867 setup_slack_ns=0.605679 hold_slack_ns=0.007071

ECO checks: ``eco-banned`` (0 banned of 174,483 instances, 12,068 on the
frozen database), ``eco-layout`` (hold buffers 0.640% of cell area),
``eco-ports`` (hold +0.420 and +0.380 ns at slow, +0.105 and +0.126 ns at
fast) and ``eco-macros`` passed. ``eco-clock`` missed one margin:

.. code-block:: text

   clock_figures: slow    insertion_max                  2.856 ns  limit at most 3.0, margin 0.03  ok
   clock_figures: slow    register_skew                  0.447 ns  limit at most 0.6, margin 0.03  ok
   clock_figures: slow    port_register_earliest         2.704 ns  limit 2.6 to 3.0, margin 0.03  ok
   clock_figures: slow    port_register_latest           2.856 ns  limit 2.6 to 3.0, margin 0.03  ok
   clock_figures: typical clock_slew_other_pins          0.136 ns  limit at most 0.150, margin 0.03  MISS
   clock_figures: typical worst clock slews at u_band.g_bank[1].u_sram.u_macro/A_CLK and u_band.g_pair[1].write_data[40]$_DFF_P_/CLK

Sign-off's clocks check read the same pin at 136.29 ps against its 150 ps
limit and passed. It stands in ``signoff/pending`` as ``eco-clock``.

Release runs and views
----------------------

In r29's checkout, holding its databases and the ``runs/signoff.csv`` that
its ``--record`` wrote:

.. code-block:: text

   signoff run signoff/rfe.toml --release -D variant=base          SIGNOFF PASS rfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff run signoff/rfe_eco.toml --release -D start=base        SIGNOFF PASS rfe_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   make views views-check pin-order-check VIEW_DATABASES=base      views-check: base PASS, pin_order: PASS
   make views views-check pin-order-check VIEW_DATABASES=eco       views-check: eco PASS, pin_order: PASS

The ECO release run started while ``make signoff``'s own ECO sign-off was
still in its DRC, and its record check passed.
