r17: whole make signoff with the 0.3 ns output hold margin
==========================================================

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
4dbeccd, with an empty HOME, from 22:17. The only change against r16 is the
flow's minimum output delay on ``cmd_ready`` and the video outputs, -0.3 ns
instead of -0.2 ns, and the ECO's pending capacitance row taken out.

Frozen database
---------------

.. code-block:: text

   SIGNOFF PASS rfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   port_timing: fast  command  hold  worst slack   0.294 ns  ok
   port_timing: fast  video    hold  worst slack   0.266 ns  ok
   own check port-timing: PASS
   own check clock-figures: PASS

Every own check passed (xcheck, banned-cells, scan-flush, clock-figures,
layout-figures, port-timing, size-count). Setup +0.568 ns at slow, hold
+0.043 ns at fast, 41,437 standard cells (108 hold buffers, 0.26% of cell
area), IR drop 0.168%, 43.1 mW. Insertion 2.806 ns and skew 0.323 ns at
slow, port registers 2.609 to 2.747 ns. The SRAM leads at slow are 1.127 to
1.290 ns (pair 0), 1.180 to 1.258, 1.184 to 1.259 and 1.202 to 1.260 ns.
Against the neighbours' trees the link ports now hold by 0.294 ns (command)
and 0.266 ns (video) at fast, and by 0.766 and 0.748 ns at slow.

The tree was built as in r16 (same aim of 1.24 ns), yet pair 0's lead came
out 0.035 to 0.045 ns higher than in r16: the extra hold buffers on the link
outputs moved cells near pair 0's launch registers. With pair 0 at 1.290 ns,
the ECO's rise under the late kit (0.04 to 0.11 ns in r16) would take it
over 1.3 ns.

ECO
---

The ECO of 4dbeccd, which had no SRAM lead step, was stopped in its routing
stage. The checkout was brought to 098a7eb (the lead step), whose routing
round crashed at the end of the global router's incremental window (signal
11) after a trial stage's net had been made and destroyed inside it. At
fe5fe47 the trials run outside the window, and ``make signoff-eco
SIGNOFF_ARGS=--record`` was run again on r17's frozen database in the same
checkout (the unchanged swap stage was kept), 00:23 to 01:36.

.. code-block:: text

   eco_swap: sg13g2_sdfrbpq_1         -> sg13g2_sdfrbpq_2         4979
   eco_swap: 125 nets over their slew or capacitance limit, or SRAM outputs near it, buffered at the driver
   eco_route: pair0 sram_clock_delay20498 as sg13g2_buf_4 chosen
   eco_route: 4 SRAM clock stages added or resized, 1 buffers added, 10 nets routed again
   eco_route: pair0 SRAM lead 1.085 to 1.260 ns
   SIGNOFF PASS rfe_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   ECO check eco-clock: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen under the new capacitance
     - ECO database
   * - banned instances
     - 12,263
     - 0
   * - setup, slow func
     - +0.106 ns (own timing)
     - +0.609 ns (sign-off)
   * - hold, fast
     - +0.039 ns (own timing)
     - +0.055 ns (sign-off)
   * - slew and capacitance misses at slow
     - 7 and 6
     - none (worst SRAM output 45.07 fF)
   * - insertion, skew at slow
     - 2.875 ns, 0.346 ns
     - 2.899 ns, 0.352 ns
   * - port registers at slow
     - 2.659 to 2.806 ns
     - 2.690 to 2.837 ns
   * - SRAM leads at slow
     - 1.134 to 1.301 ns (pair 0 over)
     - 1.066 to 1.260 ns
   * - hold buffers
     -
     - 0.313% of cell area

All ten macros stayed in place (``make eco-macros``), no banned instance is
left, and sign-off's frozen, equivalence, DRC and LVS checks passed. After
the sign-off, ``make views views-check pin-order-check`` built and checked
the hand-off views of both databases: 50 Liberty arcs a corner within
0.010 ns, every LEF pin in its planned place and reached, and both SDC views
timing as the block.

Release
-------

With ``signoff/pending`` empty and ``runs/signoff.csv`` recorded from these
runs, the checkout was brought to commit 1eb6cac (documents, records and the
path writer only), and both configurations were run with ``--release``,
01:46 to 02:13:

.. code-block:: text

   SIGNOFF PASS rfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rfe_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

``.ci/run`` on a clean checkout of 1eb6cac passed in about 8 minutes.
