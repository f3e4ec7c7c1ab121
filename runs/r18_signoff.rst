r18: SRAM lead aim of 1.19 ns (frozen part only)
=================================================

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
e27f6f1 (SRAM lead aim 1.19 ns on the estimate, output hold margin 0.3 ns),
with an empty HOME, from 23:00. During its detailed routing the checkout was
brought to 098a7eb, which changed only the ECO's routing stage. The run was
stopped in the ECO's routing stage, after the frozen part, once the aim had
been set back to 1.24 ns (below).

.. code-block:: text

   SIGNOFF PASS rfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   clock_figures: slow    port_register_earliest         2.598 ns  limit 2.6 to 3.0  MISS
   clock_figures: slow    sram_lead_pair0_least          1.017 ns  limit 1.0 to 1.3  ok
   clock_figures: slow    sram_lead_pair2_least          1.043 ns  limit 1.0 to 1.3  ok

Setup +0.573 ns at slow, hold +0.036 ns at fast, 41,433 standard cells. The
tree builder could not place every pair near the new aim, since a buffer
stage moves the lead by about 0.1 ns: on the estimate pair 0 led by 1.109 to
1.320 ns and pair 2 by 1.127 to 1.246 ns, while pairs 1 and 3 kept r16's
stages (1.209 to 1.255 and 1.220 to 1.263 ns). With extraction pair 0 came
within 0.017 ns of the lower end. The earliest port register was 2.598 ns,
0.002 ns under 2.6 ns (r12 2.610, r16 2.613, r17 2.609 ns): the tree
delays a port register's leaf only when the estimate reads it under 2.65 ns,
and extraction reads the port registers about 0.05 ns earlier than the
estimate, so that figure has about 0.01 ns of margin in every run.

Decision: once the ECO's routing stage restores the ECO's own lead, the
frozen aim no longer has to leave room for the ECO's rise, and the aim goes
back to 1.24 ns (commit bfbd5a7), which makes the frozen flow that of r17.
The port register margin is listed as a weakness; a higher leaf threshold
would need a new frozen run.
