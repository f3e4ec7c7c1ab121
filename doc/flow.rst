Flow, floorplan and constraints
===============================

``rfe`` is implemented flat with OpenROAD-flow-scripts on the IHP SG13G2 kit.
The flow reads the RTL that ``design.json`` lists, synthesizes it with the
slang front end, swaps every flip-flop for its scan twin, places ten SRAM
macros and the pins from a generated floorplan, builds the power grid,
stitches nine scan chains by placement and places the cells. Every stage
writes its database under ``build/flow/results/ihp-sg13g2/rfe/base``, and each
make target starts from the database of the stage before.

.. list-table::
   :header-rows: 1

   * - Target
     - Stages
     - Result
   * - ``synth``
     - Yosys with ``read_slang``, ABC area script, flat
     - ``1_2_yosys.v``, ``1_synth.odb``
   * - ``floorplan``
     - core size, pins, scan flops, macros, keep-outs, power grid, checks
     - ``2_floorplan.odb``
   * - ``place``
     - timing-driven global placement, scan stitching, port buffers, design
       repair, detailed placement, checks and the timing report
     - ``3_place.odb``
   * - ``cts``
     - clock tree by region with an SRAM branch, constraints read again,
       timing repair
     - ``4_cts.odb``
   * - ``route``
     - global routing with design repair and antenna diodes, detailed
       routing, repair on extracted parasitics with incremental routing, fill
     - ``5_route.odb``
   * - ``gds``
     - metal fill, final report, GDS
     - ``6_final.odb``, ``6_final.gds``

The flow runs on four threads (``NUM_CORES``) with the slow and fast corners
loaded together (``CORNERS = slow fast``), and routing on eight. Two runs of
one commit at these thread counts give the same databases. Hooks never order
design objects by their handles, which are addresses that differ from run to
run: the tree step once sorted the port registers so, named its trim buffers
in a different order in each run, and the router then took the nets in a
different order (runs r31 and r32, whose databases were identical up to the
tree step and differed from it on). The SRAMs' Liberty is read from the
kit's own SRAM views (``libs.ref/sg13g2_sram/lib``), which give the data-out
capacitance limit as 0.064 pF, the same files that sign-off reads. The
platform's copies of those files write the limit as the string ``6.4e-14``,
which the resizer cannot use, so the flow does not read them.

Floorplan
---------

The floorplan generator (``flow/floorplan.py``) runs at the start of the
floorplan stage. It reads the synthesized netlist and the LEF views, finds the
macros by their master names and writes the outline, the pin placement, the
macro placement and the keep-outs as Tcl for the flow's hooks. It stops with an
error when the netlist lacks a macro, when a port has no place in the pin plan,
when the core cannot hold the macro plan or when the netlist fills more than
56% of the fixed core.

Core size
~~~~~~~~~

The outline is fixed at RTL freeze, so that neither a later synthesis nor the
late-kit ECO can move it. It was derived once from the frozen netlist: the
core holds the standard cells at the start of placement and the macros at
52% utilization, with a width to height ratio of 1.6. The cell area counts
each flip-flop at the area of the scan flop that replaces it, leaves out the
buffers that ABC inserts, which the floorplan stage removes, and counts one
tie cell for every load of a constant, as the floorplan stage gives each load
its own tie. For the first synthesis of the full RTL:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard-cell area at the start of placement
     - 570,257 um² (4,982 scan flops, 6,426 tie cells, 8,307 ABC buffers
       left out)
   * - macro area (eight 512x64, one 256x64, one 64x64)
     - 1,344,489 um²
   * - core area at 52%
     - 3,682,204 um²
   * - core width, rounded up to the 0.48 um site
     - 2,427.36 um
   * - core height, rounded up to the 3.78 um row
     - 1,519.56 um (402 rows)
   * - die, with 10.08 um and 11.34 um margins
     - 2,447.52 x 1,542.24 um (3,774,663 um², the locked goal allows
       3,774,700 um²)

The generator now takes the core as these fixed figures, and
``scripts/check_floorplan.py`` holds the placed die to them. Since placement
shares tie cells (section Scan), the generator's planned cell area counts one
tie for every eight loads of each tie master, the fewest that placement can
reach: 523,494 um² with 804 ties, 50.6% of the core, on the synthesis of
commit 4ebc230. The outline stays as derived.

Zones and macros
~~~~~~~~~~~~~~~~

Every signal pin of the SRAMs lies on one long edge on Metal2 (the south edge
in the LEF), and the macros block Metal1 to Metal4. The banks of a pair face
each other across a channel, and the north SRAMs face the logic below them.

.. list-table::
   :header-rows: 1

   * - Zone
     - Place (core coordinates)
     - Contents
   * - west
     - x 0 to 400 um
     - command input, steppers, span order and split, register bridge and
       file, west pins
   * - left bank column
     - x 400 to 1,184 um
     - pairs 0 and 1 (banks 0 to 3)
   * - spine
     - x 1,184 to 1,484 um
     - issue, pair mux, ROP, drain read mux
   * - right bank column
     - x 1,484 to 2,269 um
     - pairs 2 and 3 (banks 4 to 7)
   * - east strip
     - x 2,269 to 2,427 um
     - drain logic next to the video pins
   * - north band
     - above the upper pair, below the north edge
     - mask SRAM over the left column and tile SRAM over the right column,
       both R0 with their pins facing south, the aligners between and below
       them

A pair's lower bank is mirrored (MX) so that its pins face up, and its upper
bank is R0 with its pins facing down. Bank 2p is the lower and bank 2p+1 the
upper bank of pair p, ordered by the index in the instance name. The channel
is 70 um wide, rounded up so that the upper bank starts on a row, which gives
73.26 um. The two pairs of a column stand 20 um apart, since no pin faces that
gap. Every macro origin lies on the site and row grid, which is a multiple of
the 5 nm manufacturing grid. The macro placer of the flow finds every macro
fixed and leaves them.

The zones say where the plan wants each unit; only the macros, pins and
channel registers are held there. The timing-driven placer puts issue, ROP and
the drain in the north band, next to the aligners and the video pins, and
leaves the spine to the clock hub and a few hundred cells. An attempt to hold
the 942 issue and ROP registers and the 2,016 cells that only they read in a
placement region over the spine failed in the global placer, which subtracted
the whole design's macro area from the region and diverged (run r08). The
placement is therefore left as the placer finds it. The write data then
reaches the four pairs over 1,054 to 1,563 um on average per pair (run r09),
and the routed repair buffers the few nets that the detours round the columns
take over their limits. The worst setup path runs from the issue stage to pair
0's write data.

Keep-outs
~~~~~~~~~

Each macro has a hard placement blockage of 10 um along its pin edge and 4 um
along its other edges, clipped at the core edge. The 53 um of each channel
between the pin-edge halos carries a soft blockage with a maximum density of
40%. The channel thus keeps room for its pair's address, read data and write
data registers and for the buffers that repair puts next to the SRAM pins,
while the placer does not fill it with unrelated logic.

Pins
~~~~

The pin plan (``flow/pins.toml``) puts the groups on Metal3 at 2.40 um (five
tracks) along the west and east edges. Each group is centred at a fraction of
the core height, and the generator stops when two groups overlap.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group, south to north
     - Centre
     - Ports
   * - west
     - test
     - 10%
     - ``test_mode``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
   * - west
     - command link
     - 36%
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data[127:0]``
   * - west
     - clocks and resets
     - 56%
     - ``rst_core_n``, ``clk_core``, ``clk_reg``, ``rst_reg_n``
   * - west
     - register port
     - 74%
     - ``reg_req``, ``reg_write``, ``reg_ack``, ``reg_irq``,
       ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_rdata[31:0]``
   * - east
     - video link
     - 78%
     - ``vid_valid``, ``vid_ready``, ``vid_last``, ``vid_data[63:0]``

Power grid
----------

The grid (``flow/pdn.tcl``) has three layers of straps, and the block's supply
pins are its TopMetal1 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of each net
     - Joins
   * - Metal1
     - horizontal, on the rows
     - 0.44 um
     - 7.56 um
     - TopMetal1 by via stacks
   * - Metal5, over the logic
     - horizontal, in the middle of a row
     - 1.4 um
     - 98.28 um, 26 rows (VDD and VSS 13 rows apart)
     - TopMetal1
   * - Metal5, over each SRAM and its 4 um halo
     - horizontal
     - 2.0 um
     - 20 um (VDD and VSS 10 um apart)
     - the SRAM's Metal4 supply pins and TopMetal1
   * - TopMetal1
     - vertical
     - 4.0 um
     - 100 um (VDD and VSS 50 um apart)
     - the block's supply pins

The SRAM pins ``VDD!`` and ``VDDARRAY!`` are on ``VDD`` and ``VSS!`` on
``VSS``. ``VDD!`` covers only the 38.8 um of the macro next to its pin edge,
so the Metal5 pitch must stay well below that height. Over the logic the
Metal1 rails join TopMetal1 directly by via stacks, and the Metal5 straps join
TopMetal1 where they cross it. Nothing is drawn on TopMetal2, which belongs to
the chip.

The Metal5 straps over the logic lie in the middle of a row, 1.4 um wide, so
that they keep 0.56 um from the Metal5 landings of the rail stacks beside
them (1.26 um tall under the TopVia1 arrays). pdngen takes the stripe offset
as the strap's centre. In the first attempt the straps were 2.0 um wide over a rail or
beside it. They then cut the stacks of every rail they shadowed, pdngen's
channel repair reported those rails as unconnected (``PDN-0178``,
``PDN-0179``), and in one run the repair did not end in 31 minutes. With
1.4 um straps in the middle of a row pdngen builds the grid in one second. Each
strap takes 4 of the 234 Metal5 tracks in its 98.28 um pitch, which is 3.4% of
the Metal5 tracks over the logic.

The static drop is estimated from the power of the placed design at the
typical corner: 92 mW with a toggle rate of 20% on every net and every input,
of which the SRAMs take 46 mW, the flip-flops 33 mW and the logic 11 mW. The
clock tree is not built yet and may add about 10 mW, so the grid is sized for
100 mW (83 mA). The logic then draws about 20 mW/mm² on average over its
2.25 mm², and twice that is taken for a dense region (33 mA/mm²).

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate
     - Drop
   * - Metal1 rail (0.307 ohm/um) between TopMetal1 straps 100 um apart,
       feeding a 7.56 um strip at 33 mA/mm²
     - i r L²/8 with i = 0.25 uA/um
     - 0.1 mV
   * - TopMetal1 strap (4 um, 5.3 mohm/um, 1,500 um), carrying the 3.5 mA of
       its 100 um strip and fed at both ends
     - I R/8
     - 3.4 mV
   * - the same strap fed at one end only
     - I R/2
     - 13.8 mV

Each stays below the 36 mV (3% of 1.2 V) allowed on each rail, with room left
for the drop across the chip's TopMetal2 grid up to its feed points. These are
estimates, and sign-off measures the drop from the workload's activity.

Constraints
-----------

``constraints/rfe.sdc`` serves every mode. Sign-off sets ``SIGNOFF_MODE`` to
``func`` or ``shift``; the flow reads the file without it, with the functional
clocks and ``scan_en`` free, so that the scan shift paths are timed and
repaired at the functional period. ``test_mode`` is static and changes only
between tests, so the flow holds it at 0. Left free, its paths into the
``clk_reg`` registers would fall under the crossing bound, which its input
delay and the ``clk_core`` insertion delay already exceed.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk_core``
     - ``clk_reg``
     - Case analysis
   * - flow
     - 8.68 ns
     - 50 ns
     - ``test_mode`` 0
   * - ``func``
     - 8.68 ns
     - 50 ns
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - 50 ns
     - 50 ns
     - ``test_mode`` 1, ``scan_en`` 1

Every clock has 0.26 ns of setup and 0.05 ns of hold uncertainty. Cell and net
delays are derated by 5% early and late. Inputs are driven by
``sg13g2_buf_4``, outputs carry 20 fF and the video outputs 40 fF. After the
clock tree is built the file is read again with ``::clock_tree_built`` set, so
that the port delays count from the mean clock arrival at the registers.

In the flow's own mode the minimum output delay of ``cmd_ready`` and the video
outputs is -0.3 ns, and the maximum input delay of the command inputs and
``vid_ready`` is 0.4 ns over its link budget. The neighbours' trees may reach
3.0 ns at the slow corner, up to 0.36 ns after this block's register mean, so
the flow repairs output hold against a capture 0.3 ns later and input setup
against a launch 0.4 ns later than the link budgets count them, as the own
port check (``scripts/port_timing.tcl``) times the ports. With input setup so
counted, hold repair keeps its delays off an input net whose other loads lack
the setup slack for them, as the enable of a clock gate near the root does.
Sign-off's modes keep the budgets of the table below.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``cmd_valid``, ``cmd_data``, ``cmd_ready``
     - ``clk_core``
     - 0, 3.5 ns
     - 0, 3.5 ns
   * - ``vid_ready``, ``vid_valid``, ``vid_data``, ``vid_last``
     - ``clk_core``
     - 0, 4.3 ns
     - 0, 4.3 ns
   * - ``reg_*``
     - ``clk_reg``
     - 0, 20 ns
     - 0, 20 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``
     - ``clk_core``
     - 0, 40% of the period
     - 0, 40% of the period
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_reg``
     - 0, 20 ns
     - 0, 20 ns

The exceptions are these, and no other path is excluded.

.. list-table::
   :header-rows: 1

   * - Paths
     - Exception
     - Reason
   * - ``clk_reg`` to ``clk_core`` and back
     - ``set_max_delay 8.68 -ignore_clock_latency``, ``set_false_path -hold``
     - The clocks are asynchronous. Each crossing is a two-flop synchronizer or
       a payload register that stays stable until a synchronized handshake
       qualifies it, so the path needs a bound on its wire and logic delay
       (one ``clk_core`` period) and no hold check.
   * - from ``rst_core_n`` and ``rst_reg_n``
     - ``set_max_delay 8.68 -ignore_clock_latency``, ``set_false_path -hold``
     - The resets are asserted asynchronously and released through a
       synchronizer in their own domain (bypassed in test mode), so they carry
       no input delay and no removal check.

Scan
----

After the floorplan is initialized and before the power grid is built, a hook
(``flow/scan_replace.tcl``) replaces every ``sg13g2_dfrbpq`` and
``sg13g2_dfrbp`` flop by its scan twin of the same drive and ties the test
enable to ``scan_en``. OpenROAD's DFT commands are not used, since the chains
are stitched by placement later and ``execute_dft_plan`` neither adds lockup
latches nor keeps clocks apart. The clock gates are ``sg13g2_slgcp_1`` cells in the RTL with their test
enable on ``scan_en``.

After global placement, ``flow/scan_stitch.tcl`` stitches nine chains.
Chains 0 to 7 hold the ``clk_core`` flops in eight horizontal strips of equal
count, each running east along the lower half of its strip and back west along
the upper half, so that both ends lie near the west pins. Chain 8 holds the
``clk_reg`` flops from west to east. No chain mixes clocks, so no lockup latch
is needed. A flop whose output feeds only one flop's data input (the first
stage of a synchronizer among them) never ends a chain, since its output would
then also reach a scan output. The ``scan_out`` ports, which the RTL ties low,
are driven from the last flop of each chain through the port buffer.

The floorplan stage gives every constant input its own ``sg13g2_tiehi`` or
``sg13g2_tielo`` (7.26 um² each), one for each flop without a reset and each
constant SRAM pin. Once the chains are stitched, ``flow/tie_share.tcl``
groups the loads of each tie master by 40 um square tiles of the core, up to
eight loads a group, drives each group from the group's own tie nearest its
centre and removes the other ties. A tie output has no timing arc, so its
only limits are the library's default fanout of 8 and capacitance of 0.3 pF.
Eight gate pins of about 3 fF and the wire of one tile, at most about 160 um
or 35 fF, stay far under that capacitance, and the wire stays among its
loads. Smaller tiles leave fewer loads to share: on run r33's placed
database, 20, 30, 40 and 60 um tiles left 2,833, 1,650, 1,310 and 1,094 of
the 6,426 ties. At 40 um the ties lose about 37,000 um², 5.8% of release
1.1's standard-cell area.

Clock tree
----------

The tree is built in the regions that the floorplan leaves free of macros,
because the SRAM columns block Metal1 to Metal4 and Metal5 runs horizontally,
so a branch that crossed a column from top to bottom would be routed around
it. Before the tree is built the ten SRAM clock pins are taken off the port net
(``cts_sram_detach.tcl``). Each register region (west zone, spine, east strip,
north band and each pair channel) gets a tap buffer at its sinks' centre and a
tree of its own, fed by ``sg13g2_buf_16`` trunks from the pin, directly for
the west zone and the north band and through a hub in the spine for the rest,
and each clock gate gets its own trunk (``cts_regions.tcl``). A trunk stage
that feeds more than four trunks, as the hub does, gets a second
``sg13g2_buf_16`` beside it for the lower half of its loads: in run r24 the
hub alone drove eight trunk heads over 0.36 pF, and its far loads read
0.129 ns of slew at the typical corner. A clock gate
whose registers lie on both sides of a bank feeds a tap in each region that
holds them, through ``sg13g2_buf_16`` chains that follow the free regions, and
each tap gets a tree of its own. For these branches the 16 um gaps between
neighbouring pairs of one column (banks 1 and 2, 5 and 6) count as regions
too, fed along the gap from the spine, so that a gated register there is not
fed from the nearest channel round a bank. A trunk or chain stage whose point
lies in a macro's keepout is moved out by the shortest way before
legalization, which keeps it on the side of the macro that its path runs
along, and the tree step's log names every stage that legalization then moves
more than 20 um. Such taps are first
brought to the latest of them, and the branches are then held within 80 ps of
the latest one (``cts_balance.tcl``). Trial t7 at the tree step read the
worst clock-pin slew at 0.107 ns at the typical corner on the estimate,
against 0.199 ns at one of pair 1's registers for r23's tree (run record
"t7 to r29"). The SRAM
branch has its own trunk to the hub and one chain to each pair channel and to
each north SRAM (``cts_sram_branch.tcl``); its hub, which feeds six chains,
gets the same second stage, since its far load read 0.121 ns of slew at the
typical corner in run r30's frozen database. The tree builder fills each region
and each gated branch with ``sg13g2_buf_8`` levels every 200 um and
``sg13g2_buf_4`` leaves of up to eight clock pins, without dummy loads, as the
chapter Clocks and modes derives. Delay stages of ``sg13g2_buf_16`` at the root
then hold back the register tree but not the SRAM branch until its latest
register is clocked 2.72 to 2.80 ns after the port at the slow corner, or
just under that where one more stage would overshoot. The root stage nearest the trunks drives them in groups of eight at most.
The nets of every stage that the tree step inserts are marked as clock nets,
so that the estimate gives them Metal4's resistance as it does the builder's
nets (run r20 read the root stage's net 0.2 ns slow as a signal net).
Port registers still under 2.75 ns get an ``sg13g2_buf_4`` on their clock net
that drives only them (the floor was 2.70 ns until run r23, whose extraction
read the drain's video registers, behind five trunk stages and the drain's
read gate, at 2.619 ns against 2.726 ns on the estimate), every register more than 0.48 ns before the latest gets one too (run
r26's tree step put registers at 2.242 to 2.871 ns after the port trims, and
r24's extraction read the skew 0.05 ns wider than its estimate), and each
pair's launch registers are brought within 0.14 ns of the pair's latest by
the same step. A trim buffer drives one cluster of a net's early registers,
those within 100 um of another member: in run r29 three trim buffers of pair
1's write-data registers drove registers on both sides of bank 1 over 400 um
of wire, and the ECO's rerouting of one of them (56 to 103 fF) gave the
worst typical clock-pin slew, 0.136 ns. Each SRAM group then gets stages
until it leads the middle of its own launch registers' window by about 1.17 ns
at the slow corner on the placement estimate, and its last two stages take
the drives nearest that aim (``cts_delay.tcl``). Registers that placement
puts on the far side of an SRAM from their leaf driver then get a leaf
buffer of their own at their centre, fed from the input net of the nearest
leaf driver on their side (``cts_macro_leaves.tcl``), because a leaf routed
round a macro of 785 um doubles its wire: in run r39 three of pair 0's
registers between banks 1 and 2 read 0.173 ns of clock-pin slew at the
typical corner on a channel-0 leaf with 184 fF of wire. Sign-off's extraction reads
the leads up to about 0.07 ns shorter than the estimate at a window's late
end and 0.03 ns at its early end (run r17). Under the late kit the ECO raises them by 0.04 to
0.11 ns after its routing, and the ECO's routing stage brings them back
(chapter Late kit update and ECO). Only ``sg13g2_buf_4`` and stronger buffers are used. The
SDC is then read again with ``::clock_tree_built`` set, and setup and hold are
repaired (``post_cts.tcl``). Release 1.0 built the same regions with
``sg13g2_buf_16`` at every level and 301 dummy loads, whose 1,701 clock cells
drew 21.4 mW of the block's 51.4 mW on the sustained workload; run r19 records
the change.

The tree is estimated with Metal4's resistance and capacitance, where the
router puts its wires. The platform's clock wire value (2.49 ohm/um) put the
registers of run r07 0.15 ns later on average, and 0.15 ns closer together,
than sign-off's extraction of the routed tree did; with Metal4's value the
estimate came within 10 ps of the extraction in mean, spread and port
registers. The root delay stops 0.20 ns under the 3.0 ns cap, because the
trims, the routed detours and the late kit's 12% more capacitance on Metal1 to
Metal5 all move the latest register later, and the ECO must keep the tree
under the cap. That estimate held for release 1.0's tree of
``sg13g2_buf_16``; for the sized tree the latest register read 0.04 ns later
on extraction than on the estimate in run r20, and some of pair 1's
registers up to 0.21 ns later, where a branch detoured round a bank column.

Routing and repair
------------------

Global routing (``route_global.tcl``) sets the tracks on the cell grid and
keeps capacity back for detailed routing (0.65 on Metal2, 0.5 on Metal3 and
0.15 above). Design repair then runs again on the global routes with 30%
slew and capacitance margins, and antenna diodes go in with a 30% ratio
margin (``route_antennas.tcl``).

After detailed routing, ``route_repair.tcl`` extracts the routed design as
sign-off does: the kit's OpenRCX rules, sign-off's via resistances, and the
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one. The
extraction runs on a written copy in a session of its own
(``route_extract.tcl``), because ``extract_parasitics`` removes the router's
min-area patches from the database that it extracts. After each extraction
the constraints are read again, so that the port budgets count from the
register nearest the mean clock arrival on the extracted wires, as sign-off
picks it. The register that the tree stage picks on estimated wires can lie
well off that mean once the design is routed: on run r33's database the
tree stage's pick, ``u_band.g_pair[1].read_data[43]``, was clocked 0.034 ns
later at the fast corner than sign-off's, and this stage read the input-port
hold of ``cmd_data[124]`` at +0.052 ns where sign-off read +0.018 ns. Picked
again on the extracted wires, the same path read +0.0177 ns. The nets that
the repair changes are estimated from the global routes. The first round repairs slew,
capacitance and fanout (15% margin), then setup (0.05 ns margin) and hold
(0.05 ns margin, setup kept). With the reference register picked on the
extracted wires, this stage's hold at the fast corner agrees with sign-off's
to within a few picoseconds (run record "r34 and r35"), so the 0.05 ns margin
leaves sign-off's hold above its 0.02 ns aim with room for the detailed
router's changes in the last round. Setup is repaired every time, because the design
repair buffers high fanout with ``sg13g2_buf_1`` where it likes, which cost
one run 0.76 ns on a write-data path. Only the new and resized cells are legalized:
every other cell is locked around detailed placement. The wires of every net
whose pins changed or moved are removed and routed again incrementally, and
antennas are checked and repaired. The resizer places its buffers on the
straight line between the pins, which runs across a bank column, so a net that
the router takes round the column can stay over its limit. After a second
extraction, a second round therefore gives each net still over its limit a
strong buffer of its own (``sg13g2_buf_4`` 12 um outside the pin edge of an
SRAM output, ``sg13g2_buf_8`` at any other driver), repairs again, routes the
changes and extracts once more. The same round buffers the heavy nets of the
setup paths that keep less than the 0.05 ns margin: every net on such a
path's worst path that a gate (no buffer, register or macro) drives with more
than 60 fF on its extracted wires. Routing can couple a long net to a
neighbour that the repair's estimate of the net does not see, so the repair
takes a pin swap or a small resize as a fix and the rerouted net stays as
slow. In run r34 the net ``_24008_`` of ``u_pattern``'s write-word path read
25 fF of coupling to one neighbour on 330 um of Metal5 (107 fF in all
against 50 fF in run r33), ``sg13g2_nand2_1`` took 0.87 ns to drive it, and
the repair left the path at -0.104 ns at slow after a pin swap that its
estimate read at +0.304 ns. A strong buffer at the driver takes the load
off the gate (about 0.5 ns on that net). If a setup path is still short
after the round, its heavy nets are buffered once more. Between the first and second rounds, each
pair's SRAM clock lead is read on the extracted wires, and a pair within
0.03 ns of 1.3 ns or over it gets the edit that leaves its lead furthest
inside 1.0 to 1.3 ns: a delay stage ahead of its SRAM clock pins as
``sg13g2_buf_4``, ``_8`` or ``_16``, or a new drive for one of the two stages
ahead of them (``sram_lead.tcl``, which the ECO's routing round uses too).
Where no single edit keeps the 0.03 ns margin at both ends, a stage together
with a new drive for one of those two stages is taken if it does better,
because a launch window about 0.2 ns wide leaves too little play for the
single edits' steps (run r31's pair 0, run record "r30 to r32").
The edits are tried outside the router's incremental window, and only the
chosen ones are made and routed within it. Run r24, without the round, read
pairs 0 to 2 at up to 1.294, 1.311 and 1.300 ns, because its routing took
the register trunk along channel 1 round a detour and slowed the register
tree by about 0.04 ns against the SRAM branch; on that database the round's
choice, an ``sg13g2_buf_8`` stage for each, reads them at 1.104 to 1.198,
1.068 to 1.215 and 1.066 to 1.204 ns. A third round of plain repair follows only if
a limit, setup or hold still misses. The estimates of placement
and global routing miss the detours around the bank columns and the clock
wires' real load: tried on the routed database of run r07, the stage found the
scan-input hold miss (-0.028 ns at fast), four slew, three fanout and one
capacitance pins (among them the tile SRAM's ``A_DOUT[45]``), and fixed them
with five buffers and five hold buffers.

Checks
------

The flow stops when one of these fails.

.. list-table::
   :header-rows: 1

   * - Stage
     - Check
   * - floorplan
     - no constraint names an object that does not exist (the logs of the
       stages that read the SDC hold no ``not found`` warning)
   * - floorplan
     - every macro is fixed, on the manufacturing grid, inside the core and
       apart from the others; every supply pin is on its net; every SRAM
       supply pin is reached by Metal4 to Metal5 vias; ``check_power_grid``
       finds both nets connected
   * - place
     - every supply pin of the added cells is connected; every cell is placed;
       ``check_setup`` finds no unconstrained endpoint
   * - scan
     - every scan flop is on a chain and no chain is empty

``scripts/check_floorplan.py`` then holds the placed database and the flow
settings to the floorplan and scan targets: the aspect ratio, the starting
utilization, each macro's place and orientation, its keep-out and the channel
blockages, the pin edges, the supply pins on TopMetal1, the routing layers,
Metal5 over every SRAM supply pin, nothing on TopMetal2, and the nine chains
with their clocks and ends.

The late kit update and the ECO on the frozen database are in :doc:`eco`.
