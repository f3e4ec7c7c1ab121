r19: clock tree sized for its load, judged at the tree step
===========================================================

Release 1.0's power on the sustained workload run (``+test=workload
+seed=10``) was read first with ``signoff run --only power`` on run r17's
databases, with the limits that name that run:

.. list-table::
   :header-rows: 1

   * - Database
     - Clock network
     - Sequential
     - SRAM
     - Combinational
     - Total
   * - frozen (r17)
     - 21.37 mW
     - 16.05 mW
     - 10.83 mW
     - 3.16 mW
     - 51.42 mW
   * - ECO (r17)
     - 21.83 mW
     - 16.23 mW
     - 10.83 mW
     - 3.62 mW
     - 52.52 mW

The classes are sign-off's. ``scripts/tree_power.tcl`` takes clock gates and
the tree's buffers by name, flops, SRAMs and the rest, and its classes agree
with sign-off's within 0.03 mW on these databases. Of the clock network's
21.4 mW, 14.0 mW was internal power of the 1,392 ``sg13g2_buf_16``, which the
tree builder used at every level because its default sink buffer choice
favours the strongest buffer. ``make tree-power`` on r17's final database with
its extracted parasitics read 51.40 mW, within 0.02 mW of sign-off's figure.

Trials at the tree step
-----------------------

Each trial ran the tree step alone (``do-cts``, four threads) on r17's placed
database, and was judged by ``make tree-power`` on the placement estimate
with r17's workload activity and by the own clock figures on the estimate.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Clock cells
     - Clock network
     - Total
     - Outcome
   * - base
     - r17's tree step again
     - 1,710
     - 21.75 mW
     - 51.56 mW
     - reproduces r17's tree log exactly
   * - t1
     - ``-tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load``
     - 1,417
     - 11.57 mW
     - 41.26 mW
     - pair leads up to 1.433 ns
   * - t2
     - t1 with buffers every 200 um
     - 1,267
     - 11.52 mW
     - 41.21 mW
     - 228 ``sg13g2_buf_16`` left in the builder's levels
   * - t3, t4
     - ``sg13g2_buf_16`` out of the builder's list, root buffer ``sg13g2_buf_8``
     - not read
     - not read
     - not read
     - stopped: the pair launch trim delayed whole leaves and moved pair 0's
       launch window to 2.845 to 3.124 ns
   * - t5
     - t3 with the trim on the early registers of a clock net only
     - 1,339
     - 10.88 mW
     - 40.57 mW
     - kept

In t3 and t4 some launch registers were clocked straight from branch
buffers (``sg13g2_buf_8``), so delaying their driver moved the whole branch,
the pair's latest register with it, and each round of the trim chased the
window upwards. The trim now inserts one ``sg13g2_buf_4`` on a clock net that
drives only that net's early registers. On t5 the pair launch windows were
0.06 to 0.12 ns wide, the port registers 2.711 to 2.827 ns and the insertion
2.827 ns on the estimate. The estimate reads the leads about 0.09 ns longer
than extraction, so its 1.18 to 1.33 ns are not yet the routed figures.

The first attempt at t3 stopped on a fault in the root delay step: a stage
that overshot 2.88 ns was taken out again through a call with a wrong
argument count, a branch that release 1.0's tree never reached. It was
corrected and t3 ran again.

Tree step on the 1.1 netlist
----------------------------

With the four new clock gates (commit f7e939e) the netlist was synthesized
and placed again (``make place``, four threads), then the tree step of commit
c3795dd ran on it. The port register list took the drain's new read gate for
a port register, since a clock gate's clock pin is a register clock pin to
the timer, and the trim delayed it three times:

.. code-block:: text

   cts_delay: 4 root delay stages, registers 2.538 to 2.858 ns, mean 2.754 ns, port registers from 2.162 ns
   cts_delay: port registers delayed on 6 clock nets, port registers 2.528 to 3.156 ns, registers 2.538 to 3.162 ns, mean 2.760 ns

Clock gates are no longer taken for port or launch registers (commit
181dca9). Power on this tree, with r17's activity and the four new gates
taken as always open, read 41.22 mW on the estimate, an upper bound since
the flops behind the new gates keep r17's free-running clock activity there.
The closing run r20 started from that commit.
