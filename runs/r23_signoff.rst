r21 to r23: the sized tree through sign-off
===========================================

Each run was ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout with
an empty HOME, four threads to the tree and eight after.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Outcome
   * - r21
     - d576900
     - root stage in groups of eight, clock driver upsizing after routing
     - stopped in its routing once r22 had started
   * - r22
     - 9e170c7
     - the inserted clock stages' nets marked as clock nets
     - the tree step put the latest register at 2.916 ns on the estimate,
       since the pair trims lifted registers past the band; its routed
       repair stopped twice with EST-0104 in the upsizing step (master
       swap, then ``replace_cell``, commit 561ce91); stopped
   * - r23
     - 0ecf06f, routed repair of 7a077d1
     - root band 2.72 to 2.80 ns, launch trims to 0.14 ns
     - frozen part signed off but for the clock-pin slew of one branch;
       the ECO ran from its database in a second checkout (below)

In r20 the estimate at the tree step and the estimate after it disagreed by
0.15 ns in the register mean, because the nets of the stages that the tree
step inserts were signal nets to the estimator, which gave them the signal
wire's resistance (2.07 ohm/um) rather than Metal4's (0.63 ohm/um) until the
global route stage marked them as clock nets. The root stage's net, 0.39 pF
over 350 um, read 0.2 ns slower than it is. Since commit 9e170c7 the tree step
marks them itself.

r23 was started at 0ecf06f, whose routed repair still held the upsizing step.
Before its routing stage reached the repair, the checkout was brought to
95a1a15, which changed only ``route_repair.tcl`` (the step taken out) and
documents. Its frozen part then finished without a stop.

Frozen database
---------------

.. code-block:: text

   SIGNOFF FAIL rfe (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record
   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 184.51 ps (at most 150), u_band.g_pair[1].write_data[26]$_DFF_P_/CLK; 10 of 4982 pins over
   PASS  goals        4 of 4 items passed
   figures: power_mw=38.53 setup_slack_ns=0.25362 hold_slack_ns=0.026632

Every other check passed, DRC and LVS among them, and so did every own check
but the clock figures:

.. code-block:: text

   clock_figures: slow    insertion_max                  2.904 ns  limit at most 3.0, margin 0.03  ok
   clock_figures: slow    register_skew                  0.603 ns  limit at most 0.6, margin 0.03  MISS
   clock_figures: slow    port_register_earliest         2.619 ns  limit 2.6 to 3.0, margin 0.03  MISS
   clock_figures: slow    sram_lead_pair1_most           1.398 ns  limit 1.0 to 1.3, margin 0.03  MISS
   clock_figures: typical clock_slew_other_pins          0.185 ns  limit at most 0.150, margin 0.03  MISS

The slew, the skew and pair 1's lead come from one branch of pair 1's gated
tree. Its driver, an ``sg13g2_buf_8``, was placed by the tree builder at a
branch point inside bank 2 and legalized on the bank's far side, 230 um
from its four registers, so the routed wire runs round the column: those
registers arrive about 0.2 ns later on extraction than on the estimate, and
the same branch showed in r20. The pair leads are otherwise 1.097 to 1.253 ns,
the port registers 2.619 to 2.849 ns, and the port timing against the
neighbours passes at both corners (hold +0.378 and +0.282 ns slow, +0.063 and
+0.072 ns fast, command and video).

Power on the sustained workload, by sign-off's classes:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0 (r17)
     - r23
   * - clock network
     - 21.37 mW
     - 10.11 mW
   * - sequential
     - 16.05 mW
     - 14.51 mW
   * - SRAM
     - 10.83 mW
     - 10.83 mW
   * - combinational
     - 3.16 mW
     - 3.08 mW
   * - total
     - 51.42 mW
     - 38.53 mW

Gated and ungated flops by unit (``make gating-figures`` on r23's netlist and
sign-off's power table, sequential power in mW), the largest units:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Gated
     - Gated power
     - Ungated power
     - Of it under an RTL enable
   * - ``u_rop``
     - 451
     - 0
     - 0.000
     - 2.564
     - 0.000
   * - ``u_issue``
     - 491
     - 0
     - 0.000
     - 2.315
     - 1.019
   * - ``u_halftone``
     - 822
     - 822
     - 1.780
     - 0.000
     - 0.000
   * - ``u_pattern``
     - 725
     - 725
     - 1.481
     - 0.000
     - 0.000
   * - ``u_cmd_in``
     - 426
     - 170
     - 0.002
     - 1.173
     - 0.634
   * - ``u_span_split``
     - 326
     - 101
     - 0.029
     - 1.034
     - 1.034
   * - ``g_stepper[0]``
     - 500
     - 500
     - 0.989
     - 0.000
     - 0.000
   * - ``u_drain``
     - 352
     - 327
     - 0.374
     - 0.118
     - 0.074
   * - all units
     - 4,982
     - 3,193
     - 5.908
     - 8.599
     - 3.947

The ungated groups under an enable that remain are led by the issue stage's
candidate register (212 flops), the command buffer's load data (110) and the
split stage's output word (102). Their enables are on in most cycles of the
workload, so a gate would save little as the RTL is written, and they were
left ungated. ``u_rop`` has no enable at all.

Size (``make size-count``): 40,309 standard cells, of which 1,417 are the
clock tree (1,701 in r17), 4,688 timing repair buffers and 220 hold buffers
(0.57% of the cell area).

ECO database
------------

``make signoff-eco SIGNOFF_ARGS=--record`` ran in a second clean checkout of
95a1a15, whose frozen results were r23's, from the moment r23's frozen
flow had finished; r23's own ``make signoff`` was stopped once its frozen
checks had run, so that the ECO ran once.

.. code-block:: text

   SIGNOFF FAIL rfe_eco (not signed off): 28 passed; failed: clocks; not applicable: lock, rebuilt, levels, faults, record
           fail slew/func/typ_1p20V_25C: 221.32 ps (at most 150), u_band.g_pair[1].write_data[26]$_DFF_P_/CLK; 16 of 4982 pins over
   ECO check eco-banned: PASS
   ECO check eco-layout: PASS
   ECO check eco-clock: FAIL
   ECO check eco-ports: PASS
   ECO check eco-macros: PASS

Setup +0.483 ns and hold +0.029 ns, 12,017 banned instances to none, 481
hold buffers (0.66% of the cell area), 39.48 mW (clock network 10.48 mW,
sequential 14.66 mW, SRAM 10.83 mW, combinational 3.51 mW). The port timing
against the neighbours, now part of ``make eco-checks``, passed with hold
+0.621 and +0.471 ns slow and +0.186 and +0.168 ns fast. The clock figures
under the late kit's capacitance missed where the detouring branch of pair 1
sets them:

.. code-block:: text

   clock_figures: slow    insertion_max                  3.054 ns  limit at most 3.0, margin 0.03  MISS
   clock_figures: slow    register_skew                  0.651 ns  limit at most 0.6, margin 0.03  MISS
   clock_figures: slow    sram_lead_pair1_most           1.355 ns  limit 1.0 to 1.3, margin 0.03  MISS
   clock_figures: slow    sram_lead_pair2_least          1.027 ns  limit 1.0 to 1.3, margin 0.03  MISS
   clock_figures: typical clock_slew_other_pins          0.221 ns  limit at most 0.150, margin 0.03  MISS

Trial t6 at the tree step
-------------------------

On r23's placed database, the tree step alone (``do-cts``, four threads) ran
with one more step after the tree builder: every builder buffer more than
100 um from the centre of its loads was moved onto that centre and
legalized, leaves first, in up to six passes. It moved 102 buffers, and the
branches balanced to a mean of 2.755 ns before any root stage, against
2.55 ns without the step:

.. code-block:: text

   cts_balance: 102 tree buffers moved onto their loads
   cts_delay: 0 root delay stages, registers 2.541 to 2.942 ns, mean 2.778 ns, port registers from 2.649 ns

The moved buffers leave their input wires to cross the banks, so the latest
register went over the 2.80 ns band with no root stage left to take out, and
three SRAM groups took no delay stage at all. The step was not kept.
