Run r01: stepper count from the first synthesis
===============================================

The whole RTL at commit c965234 was synthesized with the project's flow
settings (``make synth``, IHP SG13G2 slow-corner Liberty, ``ABC_AREA`` 1) once
for each ``NUM_STEPPERS`` setting, passed to the top as a parameter. Nothing
was placed. Buffers inserted by ABC are removed by the flow at the floorplan,
so the counts are given with and without them.

.. list-table::
   :header-rows: 1

   * - NUM_STEPPERS
     - cells
     - buffers and ties
     - cells less buffers and ties
     - flip-flops
     - standard-cell and macro area (um2)
   * - 1
     - 36,592
     - 8,309
     - 28,283
     - 4,982
     - 1,864,092
   * - 2
     - 43,825
     - 10,000
     - 33,825
     - 5,485
     - 1,955,745
   * - 3
     - 50,660
     - 11,378
     - 39,282
     - 5,987
     - 2,037,291

Each stepper adds about 5,500 cells without buffers. With one stepper the
count without buffers is 2,717 under the planned 31,000, and with two it is
2,825 over, so one stepper comes nearest by either count. Clock tree, timing
repair and hold buffers will add to it in the flow. ``NUM_STEPPERS`` is set to
1. A trapezoid's setup of about 20 cycles then no longer hides behind another
trapezoid's stepping. The sustained rate of a long span, which the
specification's throughput figures measure, does not depend on it.

The counts come from ``synth_stat.txt`` of each variant. The variants were
run once by hand with ``VERILOG_TOP_PARAMS`` and are not repeated in CI.
