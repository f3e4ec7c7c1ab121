Integration notes
=================

``rfe`` is delivered to the chip as a hard block of 2,447.52 x 1,542.24 um
on IHP SG13G2. Its signal pins lie on the west and east edges on Metal3, its
supply pins are vertical TopMetal1 straps, and nothing of the block is drawn
on TopMetal2, which belongs to the chip. This chapter gives what the chip must
provide at the block's boundary and what it may rely on. The ports and their
behaviour are specified in the chapter Interface, and the place of every
signal pin in the chapter Pin order.

Figures name the run that produced them (see the run table): r17 is the
closing run of the frozen database and of the ECO on it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Serves
   * - ``clk_core``
     - 8.68 ns (115.2 MHz)
     - 50 ns
     - command and video links, rendering, drain, register file
   * - ``clk_reg``
     - 50 ns (20 MHz)
     - 50 ns
     - register port, scan chain 8

The two clocks are asynchronous. The block crosses between them only through
its own synchronizers and the register handshake, so the chip needs no timing
relation between them.

The command and video links are timed system-synchronously against the
display-list interpreter and the video formatter, whose clock trees are built
to 3.0 ns. The block's port registers are clocked 2.6 to 3.0 ns after the
``clk_core`` pin at the slow corner, so that they launch and capture together
with the neighbours' own registers. The chip's ``clk_core`` tree must
therefore bring the clock edge to the block's ``clk_core`` pin at the same
time as to the roots of the interpreter's and the formatter's trees. Any skew
between those points comes out of the link margins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - port register arrival from the ``clk_core`` pin, slow corner
     - 2.6 to 3.0 ns
     - 2.609 to 2.747 ns (r17); 2.690 to 2.837 ns on the ECO database (r17)
   * - insertion delay of every ``clk_core`` sink
     - at most 3.0 ns at every corner
     - 2.806 ns slow, 1.791 ns typical, 1.231 ns fast (r17); 2.899 ns slow
       on the ECO database (r17)
   * - register skew
     - at most 0.6 ns
     - 0.323 ns at the slow corner (r17); 0.352 ns on the ECO database
   * - video hold against the neighbours' 3.0 ns trees, no chip skew
     - slack at least 0
     - +0.748 ns slow, +0.266 ns fast (r17)
   * - command input hold against the neighbours' trees, no chip skew
     - slack at least 0
     - +0.766 ns slow, +0.294 ns fast (r17)

These figures were read on the final databases with sign-off's extracted
parasitics. The command row covers ``cmd_ready`` too. The flow repairs the
link outputs' hold against a capture 0.3 ns later than the budgets count it
(the flow chapter), because in run r12 the outputs were 1 to 5 ps short at
the fast corner against the neighbours' trees scaled from 3.0 ns; in r17
they hold by 0.266 ns or more, which the chip may spend on skew between its
tree roots. The mean arrival of the
block's ``clk_reg`` registers is 0.464 ns at slow, 0.292 ns at typical and
0.197 ns at fast (r17). The register port's 20 ns budgets leave any usual chip
skew on ``clk_reg`` without effect.

Port budgets
------------

Sign-off times every port with the delays and loads below. The delays
count from the mean clock arrival at the block's registers, and the return
direction of each link takes the same budget as its forward direction.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Edge
     - Input delay (min, max)
     - Output delay (min, max)
     - Load
   * - ``cmd_valid``, ``cmd_data[127:0]``, ``cmd_ready``
     - ``clk_core``
     - west
     - 0, 3.5 ns
     - 0, 3.5 ns
     - 20 fF
   * - ``vid_ready``, ``vid_valid``, ``vid_data[63:0]``, ``vid_last``
     - ``clk_core``
     - east
     - 0, 4.3 ns
     - 0, 4.3 ns
     - 40 fF
   * - ``reg_req``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``,
       ``reg_rdata[31:0]``, ``reg_ack``, ``reg_irq``
     - ``clk_reg``
     - west
     - 0, 20 ns
     - 0, 20 ns
     - 20 fF
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``
     - ``clk_core``
     - west
     - 0, 40% of the period
     - 0, 40% of the period
     - 20 fF
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_reg``
     - west
     - 0, 20 ns
     - 0, 20 ns
     - 20 fF

The table gives the functional mode. In shift mode every port takes 40% of
the 50 ns period.

Sign-off drives every input with ``sg13g2_buf_4``. The chip must drive each
input at least as strongly as that buffer next to the pin, and load each
output with at most the load above. The input constraints of the timing models are single
values taken at a sharp edge at the pin, so they do not grow when a weaker
driver gives a slower edge. The resets carry no input delay: they are
asserted asynchronously and released through synchronizers in the block.

Power
-----

Supply pins
~~~~~~~~~~~

The supply pins are the block's TopMetal1 straps, 4.0 um wide, running north
to south over the core. Each net has a strap every 100 um, and the two nets
alternate 50 um apart.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Strap centres (x, um)
     - Extent (y, um)
   * - ``VSS``
     - 25
     - 33.08 + 100 k, k = 0 to 24
     - 10.71 to 1,531.53
   * - ``VDD``
     - 24
     - 83.08 + 100 k, k = 0 to 23
     - 11.12 to 1,531.12

The places are those of the database of run r07; the LEF abstract of each
database gives them exactly. The SRAM supplies (``VDD!``, ``VDDARRAY!``) are
joined to ``VDD`` and ``VSS!`` to ``VSS`` inside the block, so the block has
one supply domain. It drew 43.1 mW on the sustained workload at the typical
corner (r17).

Chip grid and IR drop
~~~~~~~~~~~~~~~~~~~~~

The chip feeds the block from its own TopMetal2 grid. Over the block that grid
runs east to west, across the TopMetal1 straps, with at least one ``VDD`` and
one ``VSS`` TopMetal2 strap in every 200 um of the block's height. Each
crossing of a TopMetal2 strap with a TopMetal1 strap of the same net carries a
TopVia2 array and is a feed point of the block.

The static drop is limited to 3% of the supply on each rail, counted from the
chip's supply pads to every cell. The drops of the two levels add, so the
limit is shared: the block takes 1% (12 mV at 1.2 V) from its feed points to
its cells, and the chip takes 2% (24 mV) from its pads to the feed points.
Fed at every point of its TopMetal1 straps the block dropped 0.169% (2.0 mV)
on the workload (r07). With the feed points above as its only sources it
dropped 0.168% (2.0 mV) on VDD and less on VSS (r17), well inside its 1%.

TopMetal2 over the block
~~~~~~~~~~~~~~~~~~~~~~~~

The block draws nothing on TopMetal2 or TopVia2, which the project's own
layout check confirms in the database and the GDS, and the LEF check confirms
in the abstract. The chip may route supply straps and signals on TopMetal2
across the whole outline. Over the block, TopMetal2 lines run side by side for
up to 2,447 um, so the kit's rule TM2.bR applies to them: two TopMetal2 lines
must stand at least 5.0 um apart wherever one of them is wider than 5.0 um and
they run in parallel for more than 50 um. This holds between supply straps,
between a strap and a signal, and in rings. The kit's global TopMetal2 density
(25% to 70%) is the chip's to meet, since the block adds none.

Keep-outs
---------

The LEF abstract obstructs Metal1 to TopMetal1 over the whole outline apart
from strips of about 10.7 um along the north and south edges, and the
obstruction covers the signal pins too. The chip places no cell inside the
outline and routes nothing of its own below TopMetal2 there. Each signal pin
is reached on Metal3, the horizontal layer of its pin, from outside its edge.
The west edge carries 238 signal pins and the east edge 67, so chip cells and
routing blockages should leave the Metal3 tracks in front of each pin group
free for its wires.

Scan and test pins
------------------

Every flip-flop is a scan flop on one of nine chains, stitched by placement.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Input, output
     - Flops
   * - 0 to 7
     - ``clk_core``
     - ``scan_in[i]``, ``scan_out[i]``
     - 614 or 615 each (r06)
   * - 8
     - ``clk_reg``
     - ``scan_in[8]``, ``scan_out[8]``
     - 63 (r06)

No chain mixes clocks, so no lockup latch is needed between them, and every
chain may shift at once. Shift runs both clocks at 50 ns with ``scan_en`` and
``test_mode`` high. In shift mode the reset synchronizers are bypassed, so the
resets act straight from their pins and must be held inactive by the tester,
and the SRAM enables are held low, so the memories keep their contents and
are not on any chain. Each ``scan_out`` is driven from the last flop of its
chain through an output buffer.

In functional operation the chip must hold ``scan_en`` and ``test_mode`` low.
``test_mode`` is static and changes only between tests. ``scan_en`` is also the
test enable of every clock gate.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - While asserted and after release
   * - ``rst_core_n``
     - 100 ns (two ``clk_reg`` periods)
     - ``cmd_ready`` and ``vid_valid`` low; after the synchronized release a
       clear pass of 512 ``clk_core`` cycles writes 0 to both band buffers,
       and ``cmd_ready`` stays low until it ends
   * - ``rst_reg_n``
     - 100 ns (two ``clk_reg`` periods)
     - ``reg_ack`` and ``reg_irq`` low; rendering and draining go on
   * - both
     - 100 ns
     - as both rows above

Both resets are active low, may be asserted at any time without reference to
a clock, and are released through a two-flop synchronizer in their own domain.
The minimum lengths hold while ``clk_core`` runs more than twice as fast as
``clk_reg``, as it does in functional operation, and ``clk_reg`` must run
while either reset is asserted, since the register side must see each reset at
a ``clk_reg`` edge. At other times ``clk_reg`` may stop while no access is
open, and ``reg_irq`` then follows the core within three ``clk_reg`` cycles of
the restart. The requester on the register port must lower
``reg_req`` while ``rst_reg_n`` is asserted. The outcome of each reset alone,
in mid-traffic, is given in the chapter Interface (section Resets).

Register port
-------------

The register port is a four-phase request and acknowledge handshake on
``clk_reg``:

#. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable, and holds all four until ``reg_ack`` rises.
#. The block performs the access once in the ``clk_core`` domain and raises
   ``reg_ack``. ``reg_rdata`` is valid from the edge at which ``reg_ack``
   rises (0 for a write).
#. The requester lowers ``reg_req``, and the block then lowers ``reg_ack``.
#. A new request may start only after ``reg_ack`` is low.

An access takes about two ``clk_reg`` cycles and five ``clk_core`` cycles each
way. ``reg_irq`` is a level on ``clk_reg``. Addresses, registers and the
behaviour under reset are in the chapter Interface (section Register port).

SRAMs
-----

The ten SRAM macros (eight ``RM_IHPSG13_1P_512x64_c2_bm_bist``, one
``RM_IHPSG13_1P_256x64_c2_bm_bist`` and one ``RM_IHPSG13_1P_64x64_c2_bm_bist``)
are used through their functional port only. Their other pins are tied inside
the block:

.. list-table::
   :header-rows: 1

   * - Pins
     - Tied to
     - Reason
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``,
       ``A_BIST_REN``
     - 0
     - the BIST port is not used
   * - ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - all 0
     - the BIST port is not used
   * - ``A_DLY``
     - 1
     - as the datasheet requires
   * - ``A_BM``
     - all 1
     - the edge merge is done in logic

No chip-level memory BIST can reach the arrays, and scan does not cover them.
The arrays can be tested only through the command and video links, for
example by rendering patterns into a band and comparing the drained words
(every buffer is cleared after each ``rst_core_n`` and after each drain).

Views
-----

``make views`` writes the views of each routed database under
``build/views/<database>``; the flow builds the frozen database ``base`` on
the kit as released, and the ECO builds ``eco`` on the late release. Both
have the same outline, pins and pin order. A chip on the late release takes
the views of ``eco``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made from the database by
   * - GDS
     - ``gds/rfe.gds``
     - a copy of the flow's final GDS
   * - LEF abstract
     - ``lef/rfe.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - Liberty, slow, typical and fast
     - ``lib/rfe_<corner>.lib``
     - ``write_timing_model``, one OpenROAD session per corner, on that
       corner's SPEF with the functional constraints
   * - netlist
     - ``verilog/rfe.v``
     - a copy of the flow's final netlist
   * - SPEF, slow, typical and fast
     - ``spef/rfe_<corner>.spef``
     - OpenRCX with the rules and cut resistances that sign-off uses
       (``eco``: the late release's rules), capacitance times 1.12 at slow
       and 0.88 at fast as sign-off scales it
   * - SDC, ``func`` and ``shift``
     - ``sdc/rfe_<mode>.sdc``
     - the block's constraints read in each mode and written plain

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C`` (the SRAMs' fast views are characterized at -55 C). In
the SDC views the port delays refer to the clock pin of the register nearest
the mean arrival at the slow corner.

The timing models carry no on-chip-variation derate and no clock uncertainty,
so the chip applies its own. They were written without the driving cell and
the output loads of the block's constraints: a driving cell on the clock port
would be counted into every arc, and an output load would be counted twice,
since each output's table is indexed by the total load and the pin's own
capacitance in the model is the block's net at that pin. Each output has one
clock-to-output table, the latest arrival, and each input one setup and one
hold value against its clock. The clock pins carry the earliest and latest
clock pin of the tree as ``min_clock_tree_path`` and ``max_clock_tree_path``.

``make views-check`` holds each LEF to the pin plan and the netlist view
(every port, edge, layer and place within half a Metal3 track, supply pins on
TopMetal1 alone, nothing on TopMetal2), routes a wire from the die edge of a
small chip to every signal pin of the abstract with OpenROAD's router, requires each SDC view to give the
same endpoints and worst slacks at the slow corner as the block's own
constraints in its mode, and times setup, hold, clock-to-output and clock
insertion arcs of each model against the block with its extracted parasitics
at the same corner. Those must agree within 0.020 ns. The output arcs lump the block's net
from its port buffer to the pin into a capacitance and leave out its
resistance times the chip's load, which is why the check allows more than
rounding. On the closing databases the largest difference was 0.010 ns at
slow, 0.009 ns at typical and 0.009 ns at fast for the frozen database, and
the same for the ECO database (both r17).
``make pin-order-check`` holds the chapter Pin order to each database's pins.
