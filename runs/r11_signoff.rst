r11: whole sign-off with the routed repair in two rounds
========================================================

``make signoff`` from a clean checkout of commit 2f6d7c7, with an empty HOME,
four threads to the clock tree and eight for routing and sign-off, 78 minutes
in all (48 to GDS, 30 of them in detailed routing with its repair). The
verdict was ``SIGNOFF FAIL`` with one failing check, slack. Every own check
passed.

Against run r09, routing and DRC now pass (the router's patches are kept and
the Metal5 straps sit in the middle of their rows), and electrical passes at
every corner in both modes: the second round of the routed repair buffered
seven nets that the first had left over their limits (four SRAM inputs, two
tile SRAM outputs and one ``sg13g2_nor2_2`` on a write-data net).

Setup at the slow corner missed:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.50956 ns (at least 0), u_issue.inflight_drain[4]$_DFF_PN0_/Q to u_band.g_pair[0].write_data[20]$_DFF_P_/D; 30 of 10728 endpoints miss, by 6.644 ns in all

   2  106.6109    0.5514    0.6196    4.0650 v fanout20420/X (sg13g2_buf_1)
   2  136.0845    0.7025    0.7610    4.8260 v fanout20722/X (sg13g2_buf_1)
   8  191.7744    0.9852    0.9914    5.8175 v fanout20733/X (sg13g2_buf_1)

The design repair of the first round split a fanout of nine with
``sg13g2_buf_1`` (``fanout20722``), and that of the second round split it
again (``fanout20733``), each on the drain's write-data path to pair 0, which
was the worst path already (r06, r09). The first round repaired setup only
where the design missed before rerouting, and the second not at all; the
routed repair's own report read -0.510 ns after the second round. Setup is now
repaired after every design repair, with 0.05 ns of margin, and a third round
runs if anything still misses (commit 944a4c3, run r12).

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
   * - setup, slow func
     - -0.510 ns (30 endpoints)
   * - hold, fast and typical
     - +0.039 ns, +0.100 ns
   * - insertion, skew, port registers, slow, extracted
     - 2.842 ns, 0.262 ns, 2.660 to 2.747 ns
   * - DRC, LVS, routing, antennas
     - pass
   * - IR drop, fed at the chip's TopMetal2 crossings
     - 0.169% (2.0 mV)
   * - power on the workload
     - 43.2 mW
