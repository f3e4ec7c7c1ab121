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

The ECO of 4dbeccd, which has no SRAM lead step, was stopped in its routing
stage. The checkout was then brought to commit 098a7eb, which changes only
the ECO's routing stage (the lead step in ``eco/route_round.tcl``), and
``make signoff-eco SIGNOFF_ARGS=--record`` was run on r17's frozen database
in it; the swap stage, unchanged, was kept.
