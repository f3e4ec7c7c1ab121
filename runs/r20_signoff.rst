r20: first whole run of release 1.1's tree
==========================================

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
0bfa879 (the sized tree, the four new clock gates, the 1.17 ns SRAM lead aim)
with an empty HOME, on four threads to the tree and eight after. Two earlier
starts, at 426cdef and f838aff, were stopped in their tree step: the first
took the drain's new read gate for a port register (run r19), the second put
pair 2's latest lead at 1.338 ns on the estimate with the 1.24 ns aim.

The tree step placed every SRAM group within 0.01 ns of its aim on the
estimate:

.. code-block:: text

   cts_delay: 4 root delay stages, registers 2.538 to 2.858 ns, mean 2.754 ns, port registers from 2.573 ns
   cts_delay: port registers delayed on 3 clock nets, port registers 2.703 to 2.825 ns, registers 2.538 to 2.858 ns, mean 2.755 ns
   cts_delay: pair0        launch 2.724 to 2.826 ns, SRAM clock 1.604 to 1.604 ns, lead 1.120 to 1.222 ns, 3 delay stages
   cts_delay: pair2        launch 2.740 to 2.847 ns, SRAM clock 1.622 to 1.622 ns, lead 1.117 to 1.225 ns, 3 delay stages

Sign-off of the frozen database failed two checks; every other check passed,
setup and hold at every corner and mode among them:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clock_root_delay20007/X 12 (at most 8)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 195.69 ps (at most 150), u_band.g_pair[1].write_data[26]$_DFF_P_/CLK; 12 of 4982 pins over
   PASS  power        4 of 4 items passed

- The root delay stage nearest the trunks drove all twelve of them, since the
  new clock gates in the west zone and the north band have trunks of their
  own from the port. That stage now
  drives them in groups of eight at most.
- One branch of pair 1's gated tree was driven by an ``sg13g2_buf_8`` that
  the tree builder had placed 230 um below its four registers, on the far
  side of bank 2, so the routed wire detours round the column. A step in the
  routed repair that gave such a clock net the next stronger driver (commits
  d576900 and 561ce91) stopped the repair in run r22 with EST-0104
  (inconsistent parasitics), with a bare master swap and with
  ``replace_cell`` alike, and was taken out again (commit 7a077d1).

Run r21 started from d576900 and was stopped in its routing, once r22 had
started with the clock nets of the inserted stages marked as clock nets.

Power on the sustained workload fell from release 1.0's 51.42 mW to
38.30 mW:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0 (r17)
     - r20
   * - clock network
     - 21.37 mW
     - 9.89 mW
   * - sequential
     - 16.05 mW
     - 14.50 mW
   * - SRAM
     - 10.83 mW
     - 10.83 mW
   * - combinational
     - 3.16 mW
     - 3.08 mW

``make gating-figures`` on r20's netlist and power table counted 3,193 of the
4,982 flops behind 13 gates. The 170 flops of the trapezoid assembly drew
0.002 mW and the split stage's spare word 0.029 mW, against 0.842 and 0.404
mW ungated in r17. The largest ungated group loaded under an enable is the
issue stage's candidate register (212 flops, 0.97 mW), whose enable is on in
most cycles, so a gate would save little as the RTL is written.
