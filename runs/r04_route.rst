Run r04: routing and GDS
========================

The database after clock tree synthesis of the base flow (built from commit 536a3b8,
stock tree with 1,332 hold buffers, setup slack +0.025 ns after the tree) was
copied into its own variant and taken through ``make route`` and ``make gds``
on eight threads (six for the second routing). Signals are routed on Metal2 to Metal5, with Metal1 used
only inside the cells' pin access. Two routings were made from the same
database: ``route`` with the stock repair at global route, and ``route2``
with margins on that repair.

Settings
--------

The platform's track grid puts Metal5 at 3.48 um and every layer at one pitch
in both directions, which misses the 0.48 um site and the 0.42 um row grid.
The pre-route hook (``flow/route_global.tcl``) therefore replaces the grids of
Metal1 to Metal5 with 0.48 um across the rows and 0.42 um along them. The
same hook holds back 65% of the Metal2 capacity for detailed routing, 50% of
Metal3 and 15% of Metal4 and Metal5. Metal5 is kept open because it is the only
layer that crosses the banks. The floorplan's pins lie on a 2.40 um pitch on
Metal3, so most of them are off the 0.42 um grid. The router reached all of
them.

Antennas are repaired in the post-route hook (``flow/route_antennas.tcl``)
with a 30% margin on the ratio, in place of the flow's own repair, and after
detailed routing the flow repairs what is left and routes again, five times
at most. Filler cells are ``sg13g2_fill_1`` to ``sg13g2_fill_8`` without the
decap cells. The GDS is streamed by the platform's KLayout script with the
SRAMs' GDS from the kit.

Global routing
--------------

Global routing left no overflow. The congestion picture
(``congestion.png``, drawn by ``flow/route_congestion.py`` from the global
route of the second routing) shows usage over capacity per gcell on all
layers: green below 70%, yellow to 85%, orange to 100% and red above. The
hottest area is the row of the upper pairs' channels, yellow to orange along
both columns and orange where they meet the spine, since the channels carry
their pairs' read and write data and also the traffic between the two
columns. The north band between the north SRAMs and the upper banks, where
the placer gathered most of the logic, follows. The spine below the upper
channels and the lower channels stay mostly under 85%. The stripes every
50 um are the TopMetal1 straps' via stacks. The layout picture
(``layout_routed.png``, drawn by ``scripts/layout_picture.py``) is of the
same routing.

::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          209805         77797           37.08%             0 /  0 /  0
    Metal3          374500        127163           33.96%             0 /  0 /  0
    Metal4          513442         49938            9.73%             0 /  0 /  0
    Metal5          637380         73637           11.55%             0 /  0 /  0
    Total          1735127        328535           18.93%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3121358 um

Detailed routing
----------------

Detailed routing converged in seven iterations, most of the markers on
Metal2 (spacing and shorts at the cell pins):

::

    [INFO DRT-0199]   Number of violations = 9366.
    [INFO DRT-0199]   Number of violations = 2014.
    [INFO DRT-0199]   Number of violations = 1753.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

Antenna repair after global routing found 189 nets over the ratio with the
margin, and cleared them with 125 jumpers and 160 diodes. After detailed
routing, 24 nets were still over the plain ratio. Each round of diodes and
rerouting left one to three new ones, and the fifth round left none:

::

    [INFO GRT-0012] Found 24 antenna violations.
    [INFO GRT-0015] Inserted 38 diodes.
    [INFO ANT-0002] Found 3 net violations.
    [INFO ANT-0002] Found 2 net violations.
    [INFO ANT-0002] Found 1 net violations.
    [INFO ANT-0002] Found 2 net violations.
    [INFO ANT-0002] Found 0 net violations.

Timing at global route
----------------------

The flow's repair at global route took setup from -0.306 ns to +0.003 ns and
added 179 hold buffers. One of them (``hold20634``, a
``sg13g2_dlygate4sd3_1``) drives ``A_DIN[2]`` of banks 6 and 7 from the spine
with a slew of 2.36 ns against the SRAM's 0.60 ns, because the hold repair
ran after the design repair. The sign-off run on this database (r05) found
setup 1.25 ns short at the slow corner on the paths from ``u_rop.pair[4]``
into ``u_rop.result[40..46]``. These run from a ``sg13g2_nand2_1`` in the
channel of the lower right pair up through the upper pair's channel to the
result register in the north band, and the unit-drive gates on those detours
carry 230 to 330 fF:

::

     1  331.8633    3.0690    2.4538    7.3290 v _45721_/Y (sg13g2_nand2_1)
     1  229.2492    3.0985    3.6338   10.9628 ^ _45725_/Y (sg13g2_a21oi_1)

The estimate at global route kept these nets just under the Liberty slew
limit (2.51 ns), and the extracted slow corner, which carries 12% more wire
capacitance, put them over it.

Second routing: margins on the repair
-------------------------------------

In ``route2`` the pre-route hook gives the design repair of the global-route
stage 30% margin on slew and capacitance and the timing repair 0.1 ns on
setup, and the post-route hook repairs the design once more after the hold
buffers are in. The margins apply to this stage alone. With them the stage
found 74 slew and 38 capacitance misses and inserted 98 buffers in 95 nets,
against 3 and 6 misses and 6 buffers before. The second repair resized one
more gate. Global routing again left no overflow, and detailed routing again
converged (9,346 markers to none in seven iterations, then five antenna
rounds, the last with none left).

The sign-off checks that follow from the layout were run on ``route2`` (with
the scan buffer names of r05 changed in a copy, and the SRAM output entry
written as ``*u_macro/A_DOUT*`` in a copy of the configuration, since neither
runs otherwise):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route``
     - ``route2``
   * - global route overflow
     - 0
     - 0
   * - router markers after detailed routing
     - 0
     - 0
   * - antenna violations at sign-off
     - 0
     - 0
   * - signal wire length (um)
     - 2,407,186
     - 2,413,078
   * - vias
     - 271,038
     - 271,657
   * - antenna diodes, jumpers
     - 207, 125
     - 206, 125
   * - filler cells
     - 130,178
     - 130,096
   * - instances without filler, utilization
     - 42,899, 55.5%
     - 43,003, 55.6%
   * - setup, slow corner, func (ns)
     - -1.251, 17 endpoints, TNS -3.914
     - -1.049, 10 endpoints, TNS -1.480
   * - hold, func (ns)
     - -0.021 at fast, 3 endpoints
     - -0.044 at slow, -0.027 at typical, -0.042 at fast (4 endpoints)
   * - slew, capacitance misses at the slow corner
     - 54, 28
     - 15, 8
   * - run time: global route, detailed route with antenna rounds
     - 7 min 24 s, 25 min 15 s
     - 5 min 17 s, 28 min 11 s

Of the setup misses of ``route2``, nine are SRAM reads that wait for the SRAM
clock lead. The one other path, ``u_rop.pair[4]`` to ``u_rop.result[19]`` at
-1.049 ns, runs through ``place17620``, a ``sg13g2_buf_1`` in the upper left
pair's channel that drives 681 fF. Its net goes to ``_45906_`` in the upper
right pair's channel, 747 um east on the same row, but global routing already
took it out to x = 2,318 um on Metal5 and back, 2,891 um in all. The hold
misses are all writes into the SRAM data inputs, which the repaired nets now
reach sooner, and also wait for the clock lead.

What is left
------------

Global routing detours nets between the two columns' channels, where the
channels' Metal3 is held back by half. The next step is to repair the design
once more after the antenna repair, whose reroutes the second repair does not
see. Two trials of that order, global routing only, one with the repair inside an
incremental route and one ahead of it, both stopped in the design repair with
``[ERROR EST-0104] inconsistent parasitics state``, so it is not in the hook.
The pair mux of the ROP sits in the channels rather than the spine, which
makes these nets long in the first place. DRC (main and extra rules) and LVS
passed on ``route2`` as on ``route``.
