r13: late-kit ECO on the frozen database of run r12
===================================================

``make eco`` (scripts of commit 8b4e2dd) on the final database of run r12, in
a checkout of its own, then ``signoff run signoff/rfe_eco.toml`` (commit
3170809) on the ECO database with the updated extraction rules. The ECO took
43 minutes on four threads, 36 of them in routing; sign-off took the usual
half hour.

The frozen database under the new capacitance
---------------------------------------------

Stage a timed r12's database with Metal1 to Metal5 capacitance times 1.12,
before any change, one corner a session:

.. list-table::
   :header-rows: 1

   * - Figure
     - slow
     - typical
     - fast
   * - setup WNS, func
     - -0.440 ns (3 endpoints, TNS -0.768 ns)
     - +2.220 ns
     - +2.895 ns
   * - setup WNS, shift
     - +3.380 ns
     - +5.486 ns
     - +6.683 ns
   * - hold WNS, both modes
     - +0.198 ns
     - +0.099 ns
     - +0.033 ns
   * - slew and capacitance misses
     - 5 and 7
     - 0 and 0
     - 0 and 0
   * - insertion, skew
     - 2.856 ns, 0.345 ns
     - 1.820 ns, 0.203 ns
     - 1.242 ns, 0.131 ns

Port registers stayed at 2.661 to 2.786 ns at slow, inside 2.6 to 3.0 ns, and
the 0.12 ns left under the 3.0 ns cap in the frozen tree absorbed the new
capacitance (2.783 ns before, 2.856 ns after). The SRAM lead of pair 0 read
0.952 ns, short as in the frozen design. The database held 12,216 banned
instances: 4,979 ``sg13g2_sdfrbpq_1``, 4,052 ``sg13g2_buf_1``, 3,139
``sg13g2_inv_1`` and 46 ``sg13g2_dlygate4sd3_1``.

The ECO
-------

.. code-block:: text

   eco_swap: sg13g2_inv_1             -> sg13g2_inv_2         3139
   eco_swap: sg13g2_buf_1             -> sg13g2_buf_2         4052
   eco_swap: sg13g2_dlygate4sd3_1     -> sg13g2_buf_2           46
   eco_swap: sg13g2_sdfrbpq_1         -> sg13g2_sdfrbpq_2     4979
   eco_swap: 4 nets over their slew or capacitance limit, or SRAM outputs near it, buffered at the driver
   eco_swap: 12268 cells added, moved or resized, 23622 nets touched
   eco_route: 0 nets with antenna violations left after 4 rounds of repair

The scan flop grows by one site (16.80 to 17.28 um), the buffer and inverter
by one site each, so legalization moved the 12,216 swapped cells by 0.7 um on
average and 49 um at most. The ban cost three hold buffers (``sg13g2_buf_2``)
in the swap stage; the 46 delay gates became ``sg13g2_buf_2``. 23,622 nets
were routed again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (r12)
     - ECO (r13)
   * - banned instances
     - 12,216
     - 0
   * - setup WNS, slow func
     - -0.440 ns under the new capacitance
     - +0.454 ns
   * - hold WNS, fast
     - +0.033 ns
     - +0.030 ns (own timing), sign-off below
   * - hold buffers
     - 0.111% of cell area
     - 0.063%
   * - insertion, skew, slow
     - 2.856 ns, 0.345 ns
     - 2.866 ns, 0.339 ns
   * - port registers, slow
     - 2.661 to 2.786 ns
     - 2.674 to 2.797 ns
   * - SRAM lead of pair 0, slow
     - 0.952 ns
     - 0.986 ns (short)
   * - macros at their frozen places and orientations
     -
     - all ten

Sign-off of the ECO database: frozen (logic, pins, pin order, outline),
equivalence, slack in both modes at every corner, clocks, routing, antennas,
LVS, IR drop, power, gate simulation, bench, coverage and mutants passed.
Electrical failed on one pin:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _46450_/Y 310.4 fF (at most 300)

``_46450_`` is an ``sg13g2_nor2_2`` on a write-data net. The swap stage buffered
only nets over their limit in its own timing, and the rerouting of the nets
around it added the rest. The swap stage now also buffers every standard-cell
driver above 85% of its limit at slow (commit 092bea5, run r14).

The hand-off views of this database were built and checked (``make views
views-check pin-order-check VIEW_DATABASES=eco``): the LEF's 305 pins in their
planned places, a wire from the die edge to every pin, both SDC views timing
as the block (func +0.454 ns), and 50 Liberty arcs a corner within 0.010 ns
of the block.
