Own checks
==========

The sign-off command judges function, timing, layout and the decks. A few
targets of ``rfe`` lie outside what it measures: the block's outputs in a
four-state gate simulation, the scan chains, the clock tree's own figures, the
floorplan figures, TopMetal2 and the count of the cells that the late kit
bans. Each of these has a short script in ``scripts/`` and a make target.
``make own-checks`` runs them all on the flow's results, and every script
exits non-zero with a line that starts with its name and ``FAIL`` when a
figure misses its limit or when it cannot run (a missing file, a tool that
exits with an error, a line it cannot read).

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Input (make variable, default under the flow's results)
     - Passes when
   * - ``xcheck-rtl``, ``xcheck-synth``, ``xcheck-final``
     - ``xcheck.py``, ``xcheck_tb.sv``
     - RTL from ``design.json``, ``OWN_SYNTH_NETLIST`` (``1_2_yosys.v``),
       ``OWN_FINAL_NETLIST`` (``6_final.v``)
     - no control output is unknown after reset, and a read of ``ID``
       returns known data
   * - ``banned-cells``
     - ``banned_cells.py``
     - ``OWN_BANNED_DESIGN`` (``6_final.odb``), ``OWN_BANNED_ENFORCE``
     - always (figure only), or no banned instance with
       ``OWN_BANNED_ENFORCE=1``
   * - ``scan-flush``
     - ``scan_flush.py``, ``scan_flush_tb.sv``
     - ``OWN_SCAN_NETLIST`` (``6_final.v``)
     - every chain shifts its pattern out after exactly its traced length
   * - ``clock-figures``
     - ``clock_figures.tcl``
     - ``OWN_CTS_ODB`` (``4_cts.odb``), ``OWN_SPEF`` (empty), ``OWN_SDC``
     - every clock figure is within its limit at each corner
   * - ``layout-figures``
     - ``layout_figures.py``
     - ``OWN_LAYOUT_ODB`` (``6_final.odb``), ``OWN_FLOORPLAN_ODB``
       (``2_1_floorplan.odb``), ``OWN_GDS`` (``6_final.gds``, empty to
       leave the GDS out)
     - every layout figure is within its limit

``OWN_RESULTS`` moves every default at once. ``make own-bad-inputs`` runs each
check on a small bad input from ``tests/cases/own`` and passes only when each one
fails with its own message. It also runs the scan flush on the small scan
netlist ``tests/cases/own/scan_chains.v``, which must pass. Its clock and layout
runs read the flow's placed and floorplan databases.

Cell models in Icarus
---------------------

The kit's Verilog models give every flip-flop a zero delay from clock to Q. In
Icarus a flop on a deeper clock leaf then takes its neighbour's new value at
the same edge, so bits are lost behind a clock tree. The make rule for
``build/own/kit/sg13g2_stdcell_q.v`` therefore writes a run-time copy of the
kit's cell models in which the Q and Q_N outputs of every flop and latch have
a delay of 0.1 ns, and both simulations use that copy. The clock gate keeps
zero delay, so gated and free branches still clock together. The SRAM models
are the kit's own, compiled with ``FUNCTIONAL``.

The trial database used below was built outside the flow from the synthesized
netlist: a plain floorplan and placement, the flow's own scan replacement and
stitching, clock tree synthesis with stock settings and hold repair. With the
kit's models unchanged, the scan flush of its netlist lost bits in five of the
nine chains (chain 6 failed 612 of 623 shifts). With the copy, the same
netlist passed.

Four-state simulation
---------------------

``xcheck_tb`` instantiates ``rfe`` with ``clk_core`` at 8.68 ns and
``clk_reg`` at 50 ns, with every input at a known value, ``test_mode`` and
``scan_en`` low. Both resets are asserted together 30 ns into the run and held
for 200 ns. From 100 ns after the assertion, the minimum reset length of the
chapter Interface (section Resets), the five control outputs (``cmd_ready``,
``vid_valid``, ``vid_last``, ``reg_ack``, ``reg_irq``) are sampled at every
falling edge of both clocks and must never be X or Z. The run waits for
``cmd_ready`` to rise after the clear pass (at most 2,000 ``clk_core``
cycles), runs 300 more ``clk_core`` cycles, and then makes one four-phase
read of ``ID``. ``reg_ack`` must rise within 40 ``clk_reg`` cycles, and
``reg_rdata`` must be known at that edge. A known value is all that is
checked here, since the testbench checks the data.

Icarus has no concurrent assertions, so the RTL is compiled with
``-gno-assertions``. ``$isunknown`` on a concatenation returns 1 in Icarus
even when every bit is known, so the bench tests for an unknown bit with a
reduction XOR.

Banned cells
------------

The late kit bans ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
``sg13g2_dlygate4sd3_1``, ``sg13g2_buf_1``, ``sg13g2_inv_1`` and
``sg13g2_sdfrbpq_1``. The script counts their instances in a netlist or a
database and prints each count and the total. It fails on any banned
instance only with ``OWN_BANNED_ENFORCE=1``, which the ECO's run sets, since
the frozen design is built on the kit as released.

Scan flush
----------

The chain lengths are traced in the netlist, because the flow writes no file
of them (its stitch step prints one line a chain in its log). From
``scan_in[i]``, the trace follows buffers, delay cells and inverters to the
single ``SCD`` pin or ``scan_out[i]`` that the net reaches, and then on from
that flop's Q. A fork, a dead end or a loop fails the trace. Each flop in the
chain must have its ``SCE`` driven from ``scan_en`` and its clock from the
chain's own port through buffers and clock gates: ``clk_core`` for chains 0 to
7 and ``clk_reg`` for chain 8.

The simulation holds ``test_mode`` and ``scan_en`` high and both resets
inactive, and runs both clocks at the 50 ns shift period with ``clk_reg`` a
quarter period later. Chains 0 to 7 shift on ``clk_core`` and chain 8 on
``clk_reg``, all at once. ``scan_in`` is driven and ``scan_out`` sampled at
the falling edge ahead of each shift. Each chain of length L receives 1100
repeated for L shifts, then a single one three shifts later and zeros. From
shift L to shift 2L + 7, ``scan_out`` must equal the input of L shifts before
(inverted where the trace counted an odd number of inverters). The repeated
1100 moves both values and both transitions through every flop, and the single
one pins the delay to exactly L.

Clock figures
-------------

The script reads the database after clock tree synthesis with one corner's
Liberty (the slow, typical and fast standard-cell views, and the SRAM views of
the same corner, fast at -55 C) in its own session, and the constraints in the
mode ``func`` with the clocks propagated. Wire parasitics come from the
placement estimate of the platform's layer RC, or from ``OWN_SPEF`` when it is
set. The SDC's on-chip-variation derates are removed, so the arrivals are the
tree's own delays, and every figure is the rising arrival at a clock pin.

Sinks are the clock pins that ``all_registers -clock clk_core`` returns:
the registers and the ten SRAMs. Registers on port paths are the first
registers that ``get_fanout -endpoints_only`` reaches from the command and
video link inputs, and the registers that ``get_fanin -startpoints_only``
reaches back from the link outputs (OpenSTA in this OpenROAD names these
commands ``get_fanout`` and ``get_fanin``). The register port runs on
``clk_reg`` and is outside these figures. Each pair p of banks (2p and 2p + 1)
is compared with the registers of its two banks (address, enable and write)
and its own write-data registers, all of which launch into those SRAMs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Corners
   * - ``insertion_max``: latest arrival at any ``clk_core`` sink
     - at most 3.0 ns
     - all
   * - ``register_skew``: latest minus earliest register arrival
     - at most 0.6 ns
     - all
   * - ``port_register_above_mean``, ``port_register_below_mean``: latest
       and earliest port register against the register mean
     - -0.4 to 0.4 ns
     - all
   * - ``port_register_earliest``, ``port_register_latest``
     - 2.6 to 3.0 ns
     - slow
   * - ``sram_lead_pairP_least``, ``sram_lead_pairP_most``: earliest launch
       register minus latest SRAM clock of the pair, and latest minus
       earliest
     - 1.0 to 1.3 ns
     - slow

All limits are those of the specification, chapter Clocks and modes. At the
typical and fast corners the port register arrivals and the SRAM lead are
printed without a limit. A database in which any register or SRAM clock pin
still sits on the ``clk_core`` port net has no tree, and the script fails
there and gives no figure.

Port timing against the neighbours
----------------------------------

Sign-off counts the port budgets from the block's own mean register arrival.
The interpreter and the formatter clock their registers from their own trees,
built to 3.0 ns at the slow corner, so ``scripts/port_timing.tcl`` also times
the command and video links against a virtual clock with that tree as source
latency. At the fast corner the latency is scaled by the block's own mean
register arrival at the fast corner over that at the slow corner, since the
neighbours' trees are built from the same cells. The budgets are the links'
own (3.5 ns and 4.3 ns, 0 ns minimum), with the same uncertainty, derates,
drivers and loads as the block's constraints. The check fails when any setup
or hold slack on either link is negative at either corner.

On the trial database of run r02 with the flow's stock tree and placement
parasitics, the slow corner passed (video hold +0.169 ns) and the fast corner
missed video hold by 0.067 ns. A neighbours' tree of 4.0 ns at the slow corner
(``RFE_NEIGHBOUR_LATENCY``), which is the case of a block mean 1 ns early,
fails three of the four checks.

Layout figures
--------------

The database part runs under ``openroad -python`` and the GDS part under the
Python that has the ``klayout`` module. Cell area is the area of every
standard cell except those that the kit's LEF marks as spacers (fill and
decap).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured on
   * - ``starting_utilization``: cell and macro area over core area
     - 51% to 53%
     - the floorplan database, after buffer removal, tie repair and scan
       replacement
   * - ``core_aspect``: core width over height
     - 1.58 to 1.62
     - the floorplan database
   * - ``hold_buffer_share``: hold buffers over cell area
     - under 8%
     - the placed or routed database
   * - ``top_metal2_shapes``: wires, vias, special wires, pins and fill on
       TopMetal2 or TopVia2
     - none
     - the placed or routed database
   * - ``top_metal2_gds_shapes``: shapes on the layers that the kit's layer
       map gives TopMetal2 and TopVia2 (134 and 133, every datatype), through
       the whole hierarchy
     - none
     - the GDS

The specification's chapter Implementation sets 52% starting utilization, a
1.6:1 rectangle, hold buffers under 8% of the cell area and nothing of the
block on TopMetal2. The core is snapped to whole sites and rows, so the
utilization is held to one point and the aspect to 0.02 around the target.
Hold buffers are found by name. OpenROAD's hold repair names each buffer it
inserts ``hold`` and a number (504 of them on the trial database below). A buffer inserted for hold by hand under another
name is not counted.

Failures on bad inputs
----------------------

Each check was run on a bad input and failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - four-state simulation
     - ``tests/cases/own/xcheck_no_reset.v``, whose ``cmd_ready`` flop has its
       reset tied off
     - ``cmd_ready`` unknown from the first sample at 130 ns, and no rise
       within 2,000 cycles
   * - banned cells
     - ``tests/cases/own/scan_chains.v`` with ``--enforce``
     - 23 banned instances left
   * - scan flush
     - ``tests/cases/own/scan_chains_gate_closed.v``, whose clock gate has its test
       enable tied low
     - chain 2 out of step from its first checked shift, 12 mismatches; the
       same netlist with the test enable on ``scan_en`` passes
   * - clock figures
     - a placed database before clock tree synthesis
     - 2,074 register clock pins on the ``clk_core`` port net, no figure
   * - clock figures
     - the trial database, whose stock tree has no SRAM branch
     - SRAM lead of -0.35 to 0.01 ns in every pair, and a port register at
       3.018 ns, at the slow corner
   * - layout figures
     - a placed database with one TopMetal2 strap added by
       ``tests/cases/own/top_metal2.py``
     - one TopMetal2 shape, on ``top_metal2_strap``
   * - layout figures
     - a GDS with one TopMetal2 box, written by the same script
     - one shape on the TopMetal2 layers
   * - port timing
     - the trial database against a neighbours' tree of 4.0 ns at the slow
       corner
     - command hold -0.366 ns, video setup -0.606 ns and hold -0.831 ns
