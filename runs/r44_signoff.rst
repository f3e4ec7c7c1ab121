r44 and r45: locked reset sweep, port setup, gated chains and SRAM leads
========================================================================

The testbench came from the lock with the reset sweep judged by ``clk_reg``
edge (commit 648bef2), and three flow changes answer the misses of runs r42
and r43 (record "r38 to r43"):

- ab12330: the flow's own mode times input setup against a launch 0.4 ns
  later than the link budgets count it, as the neighbours' 3.0 ns trees
  launch up to 0.36 ns after the block's register mean at the slow corner.
  In r42, hold repair had put ``hold20470`` (``sg13g2_dlygate4sd3_1``,
  0.594 ns) on ``vid_ready`` ahead of the input buffer, so the delay reached
  every load of the port, among them the enable of
  ``u_drain.u_read_clock_gate``, whose clock arrives 1.82 ns after the port
  at the slow corner, early in the tree. That path had +0.324 ns of slack
  against the register mean and -0.005 ns against the neighbours' tree.
- 6c8ec16: the gaps between neighbouring pairs of one column are regions of
  their own for a gated branch, and a trunk or chain stage whose point lies
  in a macro's keepout is moved out by the shortest way before legalization.
  In r42, pair 3's two registers between banks 5 and 6 were given to
  channel 2, the chain's last stage was put on channel 2's edge inside bank
  5's keepout, and legalization moved it to the gap, so that the stage
  before it drove 182 fF round bank 5 (0.139 ns at typical).
- fd68a9f: the SRAM lead edit is made for a pair within 0.03 ns of either
  end of 1.0 to 1.3 ns, in the frozen flow's routed repair and in the ECO's
  routing round. In r43, pair 3 read 1.015 ns at its early end and was left,
  since only the upper end was looked at.

Each run was from a clean checkout with an empty HOME, four threads to the
tree and eight after.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Outcome
   * - r44
     - fd68a9f
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder;
       stopped once the frozen sign-off and own checks had ended and its
       ECO had begun
     - ``SIGNOFF PASS rfe``, every own check passed
   * - r45
     - fd68a9f
     - ``make signoff-eco SIGNOFF_ARGS=--record`` in a checkout holding a
       copy of r44's build folder without its sign-off, side by side with
       r44's frozen sign-off
     - see section ECO database

Bench on the RTL
----------------

``signoff run --only lock,design,bench,coverage,mutants`` on the RTL of
648bef2 passed every group. The reset sweep (seed 9) printed::

    note: accesses at rst_core_n: 14 completed before it, 11 completed at E or E + 1, 5 ended at E + 2 with read data 0, 10 performed after it

Lines and branches read 100.0% by the design's own bench, mutants 96.7% of
all and 95.0% of control logic; the survivor among control mutants is the
known ``take`` inversion on the bridge's ``addr_q``. Sign-off on r44 and r45
ran the same groups again, with gate simulation of every bench run on the
synthesized and final netlists, the reset sweep among them (24 of 24 on
each database).

Frozen database (r44)
---------------------

The tree step gave pair 3's gated branch a tap in the gap between banks 5
and 6::

    cts_regions: u_band.g_pair\[3\].u_clock_gate.u_cell           8 sinks in the gap2 region, tap at (2112, 474)
    post_cts: stage clock_gate9_east_3 placed 21 um from its point (2296, 642)
    post_cts: stage clock_gate9_gap2_3 placed 72 um from its point (2112, 474)

The three stages of the gap chain stand at y = 472.5 um in the gap (the
first at the spine's edge); legalization moved the last one 72 um along the
gap, not across a bank. The worst clock slew at typical in the own clock
check is 0.110 ns at ``clock_trunk_gate3_1/A``, and sign-off's worst register
clock pin 69.7 ps. The leaf step moved two registers between banks 1 and 2
to a leaf on their side, as in r40.

``vid_ready`` now drives only its input buffer; no hold cell stands on it.
Its path to the read clock gate's enable has +2.602 ns of setup slack at
typical, and the own port check reads video setup +1.232 ns at slow against
the neighbours' tree.

The routed repair read pairs 0, 2 and 3 at 1.118-1.315, 1.157-1.343 and
1.140-1.306 ns and put a delay stage ahead of each pair's SRAM clock pins:
``sg13g2_buf_8`` for pairs 0 and 2 (pair 0 with ``sram_clock_pair0_3`` as
``sg13g2_buf_8``) and ``sg13g2_buf_16`` for pair 3. The own clock check read pairs 0 to
3 at 1.047-1.245, 1.161-1.230, 1.048-1.244 and 1.038-1.205 ns.

Sign-off read ``SIGNOFF PASS rfe: 28 passed; not applicable: lock, frozen,
rebuilt, levels, faults, record``, with setup +0.174 ns (func, slow), hold
+0.126, +0.057 and +0.007 ns at slow, typical and fast, 39.01 mW on the
workload and 599,775 um² of standard cells. The worst paths are in
``r44_paths_*.txt``. The hold path at fast runs from
``u_cmd_in.top_fields[81]`` straight into the scan input of
``u_cmd_in.load_data[82]``: the routed repair's hold rounds reported the
endpoint repaired on their estimate (0.050 ns), but no hold cell stands on
that net in the final database and every extraction read 0.007 ns; the
cause was not traced.

ECO database (r45)
------------------

The swap stage gave the 4,974 ``sg13g2_sdfrbpq_1`` flops the next drive and
turned the 223 ``sg13g2_dlygate4sd3_1`` hold cells into ``sg13g2_buf_2``.
The routing round then read, on the extracted wires::

    eco_route: before setup WNS 0.3381 ns at slow, hold WNS 0.0337 ns at fast
    eco_route: clock net clknet_4_0_0_clk_core_spine of clkbuf_4_0_0_clk_core_spine (sg13g2_buf_8) reads 0.1179 ns at the typical corner
    eco_route: clock net clock_root_delay_net19986 of clock_root_delay19987 (sg13g2_buf_16) reads 0.1168 ns at the typical corner
    eco_route: pair0 SRAM lead 1.121 to 1.358 ns
    eco_route: pair2 SRAM lead 1.098 to 1.307 ns

It resized the first driver to ``sg13g2_buf_16`` and split the root delay
stage, three of its six loads to a twin. On the arrivals after those edits,
read with placement estimates on the changed nets, pair 0 stood at 1.014 to
1.178 ns and pair 2 at 0.991 to 1.144 ns, near and past the early end, which
the round now repairs::

    eco_route: 2 pairs with their SRAM lead within 0.03 ns of either end of 1.0 to 1.3 ns or past it: 0 2
    eco_route: pair0 resize made, lead 1.017 to 1.181 ns
    eco_route: pair2 resize made, lead 1.030 to 1.183 ns

Pair 0's lead stage ``route_repair_sram_clock_delay_020623`` became an
``sg13g2_buf_16`` and pair 2's ``sram_clock_pair2_3`` an ``sg13g2_buf_8``,
the edits that left each lead furthest inside at both ends; a delay stage
would have moved both leads the wrong way. After rerouting and extraction the
round read pairs 0 to 3 at 1.080-1.245, 1.165-1.245, 1.086-1.239 and
1.121-1.252 ns, no clock net over the typical aim, hold +0.042 ns at fast and
setup +0.369 ns at slow.

Sign-off read ``SIGNOFF PASS rfe_eco: 29 passed; not applicable: lock,
rebuilt, levels, faults, record``, with setup +0.619 ns (func, slow), hold
+0.183, +0.097 and +0.042 ns at slow, typical and fast, 40.01 mW and
624,437 um² of standard cells, and every ECO check passed: no banned cell of
168,405 instances, clock figures inside their margins (worst clock slew at
typical 0.103 ns at ``clock_trunk_gate6_1/A``), ports against the
neighbours' trees (video setup +1.194 ns at slow), macros, pins and pin
order unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r44, frozen
     - r45, ECO
   * - verdict
     - ``SIGNOFF PASS rfe``, own checks pass
     - ``SIGNOFF PASS rfe_eco``, ECO checks pass
   * - setup, func, slow
     - +0.174 ns
     - +0.619 ns
   * - hold, fast
     - +0.007 ns
     - +0.042 ns
   * - power, workload, typical
     - 39.01 mW
     - 40.01 mW
   * - standard-cell area
     - 599,775 um² (35,374 cells)
     - 624,437 um² (35,785 cells)
   * - worst clock slew, typical (own check)
     - 0.110 ns
     - 0.103 ns
   * - SRAM leads, slow
     - 1.038 to 1.245 ns
     - 1.080 to 1.252 ns
   * - video setup against the neighbours' tree, slow
     - +1.232 ns
     - +1.194 ns
   * - register skew, slow
     - 0.550 ns
     - 0.565 ns

Left as they are: the frozen hold at fast, +0.007 ns on one scan hop, and
the earliest port register at slow, 2.637 ns against 2.63 ns with the
margin, both inside sign-off's limits; the ECO round's lead readings on
placement estimates, 0.06 ns under the extraction for pair 0.

Release bars and views
----------------------

In a checkout of d63b73a holding a copy of r45's build folder (both
databases, without sign-off's output), ``signoff run signoff/rfe.toml
--release`` read ``SIGNOFF PASS rfe: 29 passed; not applicable: lock, frozen,
rebuilt, levels, faults`` and ``signoff run signoff/rfe_eco.toml -D
start=base --release`` read ``SIGNOFF PASS rfe_eco: 30 passed; not
applicable: lock, rebuilt, levels, faults``. ``make views-check
pin-order-check`` passed on both databases: 305 signal pins in the LEF and
reached from the die edge, the SDC of each mode timing as the block's
constraints (func worst setup 0.1740 and 0.6195 ns), 50 Liberty arcs at
each corner within 0.010 ns of the block, and the pin order held.
