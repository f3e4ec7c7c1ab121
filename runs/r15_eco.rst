r15: ECO with data drivers held below 85% of their capacitance limit
====================================================================

``make eco`` (commit 6ac7602) on run r12's database, in a checkout of its own
(35 minutes), then ``signoff run signoff/rfe_eco.toml``. The swap stage
buffered 114 nets at their drivers, the write-data nets among them, and left
the clock tree alone:

.. code-block:: text

   eco_swap: 114 nets over their slew or capacitance limit, or SRAM outputs near it, buffered at the driver
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco_swap: 12378 cells added, moved or resized, 23756 nets touched
   eco_route: 0 nets with antenna violations left after 3 rounds of repair

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r15
   * - banned instances
     - 0
     - 0
   * - setup, slow func (own timing)
     - +0.454 ns
     - +0.484 ns
   * - hold, fast (own timing)
     - +0.030 ns
     - +0.031 ns
   * - hold buffers
     - 0.063% of cell area
     - 0.063%
   * - insertion, skew, slow
     - 2.866 ns, 0.339 ns
     - 2.871 ns, 0.346 ns
   * - port registers, slow
     - 2.674 to 2.797 ns
     - 2.680 to 2.804 ns
   * - SRAM lead of pair 0, slow
     - 0.986 ns
     - 0.970 ns (short)
   * - sign-off electrical at slow
     - ``_46450_/Y`` 310.4 fF (limit 300)
     - ``u_halftone.u_mask_sram.u_macro/A_DOUT[17]`` 65.38 fF (limit 64)

The write-data net is now buffered, but one data output of the mask SRAM
gained capacitance from its rerouted neighbours and ended 1.38 fF over its
64 fF limit at slow. The swap stage buffers SRAM outputs above 80% of the
limit in its own timing before routing, and this one was below that. The
next step is to hold the SRAM outputs lower, or to time them on the routed
ECO database and buffer the ones over, which has not been run. The verdict was
``SIGNOFF FAIL rfe_eco`` with 28 checks passed and electrical failed: slack,
clocks, the frozen check (logic, pins, pin order, outline), equivalence, DRC,
LVS, routing, antennas, IR drop, power, gate simulation, bench, coverage and
mutants passed. ``make eco-macros`` and ``make eco-layout`` passed (all ten
macros in place, hold buffers 0.063% of cell area) and no banned instance is
left; ``make eco-clock`` fails on the SRAM lead of pair 0 above.
