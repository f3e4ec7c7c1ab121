Run r03: clock tree by region with an SRAM branch
=================================================

The clock tree stage was rebuilt on the placed database of commit 536a3b8
(``3_place.odb`` of the base variant, copied into the variant ``cts``) and run
with ``make do-cts`` of the flow on four threads. Every figure below is the
project's clock script (``scripts/clock_figures.tcl``, one corner a session,
placement parasitics, derates off) on ``4_cts.odb`` unless it says otherwise.

Stock tree
----------

The stock tree put the ten SRAM clock pins and the nine clock gates on one
macro tree and the ungated registers on a separate H-tree, and balanced the two
with delay buffers. It missed four of the specification's clock targets at the
slow corner:

.. code-block:: text

   clock_figures: slow    insertion_max                  3.150 ns  limit at most 3.0  MISS
   clock_figures: slow    register_skew                  0.647 ns  limit at most 0.6  MISS
   clock_figures: slow    port_register_earliest         2.568 ns  limit 2.6 to 3.0  MISS
   clock_figures: slow    port_register_latest           3.146 ns  limit 2.6 to 3.0  MISS
   clock_figures: slow    sram_lead_pair1_least         -0.498 ns  limit 1.0 to 1.3  MISS

The SRAMs were clocked about as late as the registers, so there was no lead,
and hold repair put 1,332 ``sg13g2_dlygate4sd3_1`` cells into the design,
whose chains ended at 540 SRAM data and address pins. The late registers were
the command input registers next to the ``clk_core`` pin, with up to 0.50 ns
of clock-pin slew at the typical corner. In a trial tree with the same
settings and the SRAMs taken off, a trace of one of them showed a leaf buffer
at (552, 1181) um driven from an H-tree buffer at (1116, 738) um, about
1,000 um of unbuffered wire. The H-tree had been bent around the SRAM columns
by the tree builder's obstruction handling.

A first rebuild kept the tree builder's H-tree, without obstruction handling,
and added the SRAM branch and the balancing described below. It met every
figure with placement parasitics, but after a quick global route
(``global_route -allow_congestion``, layer adjustment 0.3,
``estimate_parasitics -global_routing``) it read 3.736 ns of insertion and
0.996 ns of skew; the stock tree read 3.69 ns and 0.96 ns there. The cause is
the floorplan: the SRAM columns block Metal1 to Metal4 and Metal5 runs
horizontally, so an H-tree branch that crosses a column from top to bottom has
to be routed around it. One spine register, for example, was fed from a
level-6 buffer 570 um away in the left pair channel.

Structure
---------

The tree is built in the regions that the floorplan leaves free of macros, and
no clock wire has to cross an SRAM column vertically.

.. list-table::
   :header-rows: 1

   * - Part
     - Hook
     - Built
   * - SRAM clock pins taken off ``clk_core`` before the tree
     - ``cts_sram_detach.tcl``
     - all ten, checked to be on the port net
   * - register regions (west zone, spine, east strip, north band, each pair
       channel), each with a tap buffer at its sinks' centre and a tree of
       its own (``-clk_nets``)
     - ``cts_regions.tcl``
     - north 1,101, west 558, spine 333, east 64, channels 6 and 2 sinks
   * - trunks of ``sg13g2_buf_16`` stages about 450 um apart: from the pin
       straight to the west zone and the north band, and through a hub in
       the spine at the upper pair channel to the spine, the channels and the
       east strip
     - ``cts_regions.tcl``
     - one trunk for each region and for each of the nine clock gates, whose
       gated trees are built below them
   * - balancing: every region and gated branch held to the latest branch
       mean within 80 ps, by moving its input up its trunk or by
       ``sg13g2_buf_4`` stages in front
     - ``cts_balance.tcl``
     - 15 branches to 2.654 ns before the root delay
   * - SRAM branch: its own trunk from the pin to the hub, one chain to each
       pair channel and one below each north SRAM, the last stage driving
       both banks of a pair
     - ``cts_sram_branch.tcl``
     - 10 SRAM clock pins
   * - root delay: ``sg13g2_buf_16`` stages at the pin in front of the
       register tree (not the SRAM branch) until the latest register is
       between 2.88 and 2.96 ns at the slow corner
     - ``cts_delay.tcl``
     - 4 stages
   * - SRAM lead: ``sg13g2_buf_4`` stages before each group's last stage
       until its clock is 1.15 ns ahead of the middle of its launch
       registers' window, the last stage sized to the nearest fit
     - ``cts_delay.tcl``
     - 1 to 4 stages a group

Gated branches are balanced as branches of their own: the tree builder's
latency balancing left the pair-1 gated registers 0.3 ns after the ungated
mean and the stepper 0.06 ns before it. The hooks find every object by query
(macros by master, banks by instance index, gates by master) and measure the
arrivals at the slow corner in the stage's own session, so the same scripts
serve the base variant once its placement changes. After the hooks, the flow
reads the constraints again and repairs setup and hold as before
(``post_cts.tcl``). ``CTS_ARGS`` repeats the cluster size of 8 and the buffer
distance of 100 um as flags, since it replaces ``CTS_CLUSTER_SIZE`` and
``CTS_BUF_DISTANCE``. The tree builder left the 64-sink east region's root
with 16 loads, over the kit's fanout limit of 8, so ``cts_balance.tcl`` splits
any clock net above 8 loads into groups of eight.

The stage's own lines:

.. code-block:: text

   cts_regions: north      1101 sinks, tap at (1374, 1068)
   cts_balance: clknet_0_clk_core_east split from 16 loads into 2 groups
   cts_balance: 15 branches, target mean 2.654 ns
   cts_delay: 4 root delay stages, registers 2.656 to 2.929 ns, mean 2.853 ns, port registers from 2.780 ns
   cts_delay: pair0        launch 2.675 to 2.861 ns, SRAM clock 1.613 to 1.613 ns, lead 1.062 to 1.248 ns, 2 delay stages
   [INFO RSZ-0032] Inserted 184 hold buffers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Stock slow
     - New slow
     - Stock typical
     - New typical
     - Stock fast
     - New fast
   * - insertion_max (ns)
     - at most 3.0
     - 3.150
     - 2.929
     - 2.273
     - 1.991
     - 1.784
     - 1.477
   * - register_skew (ns)
     - at most 0.6
     - 0.647
     - 0.273
     - 0.562
     - 0.226
     - 0.509
     - 0.229
   * - register_mean (ns)
     -
     - 2.781
     - 2.854
     - 1.945
     - 1.919
     - 1.471
     - 1.393
   * - port registers against the mean (ns)
     - -0.4 to 0.4
     - -0.213 to 0.366
     - -0.073 to 0.036
     - -0.169 to 0.325
     - -0.071 to 0.041
     - -0.153 to 0.310
     - -0.094 to 0.055
   * - port register arrival (ns)
     - 2.6 to 3.0 (slow)
     - 2.568 to 3.146
     - 2.781 to 2.889
     - 1.775 to 2.270
     - 1.848 to 1.961
     - 1.318 to 1.781
     - 1.299 to 1.449
   * - SRAM lead, all pairs (ns)
     - 1.0 to 1.3 (slow)
     - -0.498 to -0.019
     - 1.059 to 1.281
     - -0.352 to 0.006
     - 0.650 to 0.855
     - -0.296 to 0.003
     - 0.428 to 0.609

At the quick global route described above, at the slow corner, the new tree
reads 2.998 ns of insertion, 0.381 ns of skew, port registers from 2.727 to
2.954 ns and an SRAM lead of 1.051 to 1.272 ns, so every slow-corner figure is
met there too.

Timing after repair, from single-corner sessions on ``4_cts.odb`` with the
constraints in mode ``func`` and placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock
     - New
   * - worst setup slack, slow (ns)
     - +0.216
     - +0.197
   * - worst hold slack, fast (ns)
     - +0.028
     - +0.050
   * - worst hold slack, slow (ns)
     - +0.062
     - +0.080
   * - hold buffers (``sg13g2_dlygate4sd3_1``)
     - 1,332, 540 of them at SRAM inputs
     - 184, ending at 184 scan data inputs and one gate input
   * - hold buffers over cell area (``layout_figures.py``)
     - 3.131%
     - 0.444%
   * - worst clock-pin slew, typical (ns)
     - 0.499 (5 pins over 0.150)
     - 0.068 (none over 0.150)
   * - clock tree stage run time
     - 2 min 3 s
     - 9 min 23 s

Misses and open points
----------------------

Nothing was routed in detail or extracted, and sign-off was not run on this
database, so every figure above rests on placement or global-route
parasitics. The latest sink at the quick global route is within
2 ps of the 3.0 ns cap, so the routed figures must be read again with
``OWN_SPEF`` once the route stage runs. Shift mode was not timed here.

The remaining hold buffers are ``sg13g2_dlygate4sd3_1``, one of the delay
cells that the late kit bans, and sit almost all at scan data inputs, where
neighbouring chain flops on different leaves meet. The tree builder's dummy
loads include 67 ``sg13g2_inv_1`` cells, which the late kit bans too.
The clock tree uses no buffer below ``sg13g2_buf_4``. The lead is about
0.43 to 0.61 ns at the fast corner, and no hold buffer is left at an SRAM
input there. The one slew miss of the stage, bank 4's ``A_MEN`` at 0.61 ns
against 0.60 ns at the slow corner, is a data pin and stands in the stock
database as well.

Two steps of the region tree were changed after a trial at the clock tree
stage. With the clock gates as sinks of their region trees, the gated
registers arrived at up to 3.33 ns, so each gate now has a trunk of its own.
With the north band fed through the spine hub, the aligners' gated registers
set the common target at 2.97 ns and the latest register reached 3.11 ns; the
north band is now fed straight from the pin along the band, and the target
came down to 2.65 ns before the root delay. ``-clk_nets`` fails with CTS-0056
when a name is given as a Tcl list element in braces (any name with an index),
so the hook passes the names as one plain string.

The first flow attempt stopped in the SRAM branch hook (``can't read
"::stage_length": no such variable``), because the flow sources hooks inside
a procedure; the shared settings are globals now. The hooks add about seven
minutes to the stage, most of it in placement estimates after each inserted
stage. ``scripts/clock_figures.tcl`` was read and used as it is; no fault was
found in it.
