r34 to r37: hold that agrees with sign-off, shared ties and repeatable runs
===========================================================================

Runs r34 to r37 were ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout with an empty HOME, four threads to the tree and eight after, two at
a time on one machine. Trial t10 ran the ECO's routing stage alone (four
threads) on run r33's swap database, and trial t11 ran the routed repair
alone on run r34's routed database. The analyses below were made with
``scripts/hold_compare.py`` (the flow's own timing against sign-off's own
per-endpoint figures) and ``scripts/buffer_census.py`` (repair buffers by
cause); neither is part of a check.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Outcome
   * - t10
     - ed1c07e (uncommitted then)
     - ECO routing round: clock drivers resized first, leads chosen after,
       hold repaired at fast on extracted wires of both corners
     - see section ECO routing round
   * - r34, r35
     - 7b556a1
     - shared ties, reference register picked on extracted wires, repeatable
       tree step, ECO round as t10
     - identical databases up to the routed repair; frozen setup -0.104 ns
       at slow (r35 stopped after the routed repair, r34 ran on)
   * - t11
     - 28d629e
     - routed repair buffers the heavy nets of short setup paths
     - r34's database from -0.104 to +0.512 ns at slow after round 2
   * - r36, r37
     - 28d629e
     - as t11
     - see section Results
   * - t12
     - fe2c6ec
     - ECO routing round takes the list of banned cells
     - no banned cell on r36's swap database routed

Repeatable runs
---------------

Runs r31 and r32 ran the same flow content and ended with setup at
+0.371 and +0.390 ns. Their stage databases were byte for byte the same up to
``3_5_place_dp.odb`` and differed from ``4_1_cts.odb`` on. A dump of every
instance (master, location, orientation) and every net's pins showed the same
cells in the same places, with 160 ``clock_port_delay`` trim buffers under
different names. The tree step sorted the port registers' clock pins with
``lsort -unique`` on their handles, which are addresses and differ from run
to run, so the trims were made, and named, in a different order. The router
takes nets in name order, so the routes and all that followed differed.
The step now sorts the pins by their full names (``flow/cts_delay.tcl``).
No other hook sorts or keys design objects by handle.

Runs r34 and r35, of one commit, then gave byte-identical databases from
synthesis to ``4_1_cts.odb``, and the same routed repair log line for line
(setup and hold at every round, the same leads). Their ``5_1_grt.odb`` files
differ in 817 bytes of 36 MB, while a dump of every instance, net, pin,
placement status, net and pin flag and every global-route guide (layer, box,
flags, order) is identical. The differing bytes were not traced; the
databases that the runs route from hold the same design and guides.

Hold at the fast corner: flow against sign-off
----------------------------------------------

Sign-off's hold at fast was +0.014 ns on release 1.1's frozen database and
+0.007, +0.0004, -0.008 and +0.001 ns on the ECO databases of runs r29, r32,
r31 and r33, while the routed repair and the ECO's swap stage both repair
hold to 0.05 ns. The table compares, for r33's twenty worst endpoints, the
routed repair's own view (its database, both corners, its extraction and the
constraints that it held) with sign-off's own figures.

.. code-block:: text

   r33 frozen database, fast corner, hold slack (ns)
   endpoint                            start point                      check        sign-off  flow     flow - sign-off
   cmd_ready                           u_cmd_in.cmd_ready$_DFF_PN0_/Q   output hold  +0.3248   -0.0093  -0.3340
   u_cmd_in.spare_word[124]$_DFF_P_/D  cmd_data[124]                    hold         +0.0181   +0.0521  +0.0340
   u_cmd_in.spare_word[0]$_DFF_P_/D    cmd_data[0]                      hold         +0.0197   +0.0537  +0.0340
   u_cmd_in.spare_word[1]$_DFF_P_/D    cmd_data[1]                      hold         +0.0205   +0.0546  +0.0340
   u_cmd_in.spare_word[81]$_DFF_P_/D   cmd_data[81]                     hold         +0.0221   +0.0561  +0.0340
   u_cmd_in.spare_word[49]$_DFF_P_/D   cmd_data[49]                     hold         +0.0235   +0.0575  +0.0340
   u_cmd_in.spare_word[127]$_DFF_P_/D  cmd_data[127]                    hold         +0.0248   +0.0588  +0.0340
   u_cmd_in.spare_word[126]$_DFF_P_/D  cmd_data[126]                    hold         +0.0249   +0.0590  +0.0340
   u_cmd_in.spare_word[82]$_DFF_P_/D   cmd_data[82]                     hold         +0.0254   +0.0595  +0.0340
   u_cmd_in.spare_word[63]$_DFF_P_/D   cmd_data[63]                     hold         +0.0263   +0.0603  +0.0340
   u_cmd_in.spare_word[90]$_DFF_P_/D   cmd_data[90]                     hold         +0.0268   +0.0608  +0.0340
   vid_data[2]                         u_drain.vid_data[2]$_DFF_PN0_/Q  output hold  +0.3636   +0.0295  -0.3340
   u_cmd_in.spare_word[7]$_DFF_P_/D    cmd_data[7]                      hold         +0.0298   +0.0639  +0.0340
   u_cmd_in.spare_word[116]$_DFF_P_/D  cmd_data[116]                    hold         +0.0301   +0.0641  +0.0340
   u_cmd_in.spare_word[65]$_DFF_P_/D   cmd_data[65]                     hold         +0.0301   +0.0642  +0.0340
   u_cmd_in.spare_word[88]$_DFF_P_/D   cmd_data[88]                     hold         +0.0305   +0.0646  +0.0340
   u_cmd_in.spare_word[68]$_DFF_P_/D   cmd_data[68]                     hold         +0.0309   +0.0650  +0.0340
   u_cmd_in.spare_word[89]$_DFF_P_/D   cmd_data[89]                     hold         +0.0314   +0.0654  +0.0340
   u_cmd_in.spare_word[125]$_DFF_P_/D  cmd_data[125]                    hold         +0.0315   +0.0656  +0.0340
   u_cmd_in.spare_word[121]$_DFF_P_/D  cmd_data[121]                    hold         +0.0331   +0.0671  +0.0340

   r33 ECO database, fast corner, hold slack (ns)
   endpoint                               start point     check        sign-off  flow     flow - sign-off
   u_cmd_in.spare_word[49]$_DFF_P_/D      cmd_data[49]    hold         +0.0014   +0.0316  +0.0302
   u_cmd_in.spare_word[91]$_DFF_P_/SCD    scan_in[1]      hold         +0.0035   +0.0337  +0.0302
   u_cmd_in.spare_word[82]$_DFF_P_/D      cmd_data[82]    hold         +0.0086   +0.0387  +0.0302
   u_cmd_in.spare_word[63]$_DFF_P_/D      cmd_data[63]    hold         +0.0106   +0.0408  +0.0302
   u_cmd_in.load_data[126]$_DFFE_PP_/SCD  scan_in[2]      hold         +0.0144   +0.0445  +0.0302
   u_cmd_in.spare_word[124]$_DFF_P_/D     cmd_data[124]   hold         +0.0165   +0.0467  +0.0302
   cmd_ready                              u_cmd_in.cmd_ready$_DFF_PN0_/Q output hold +0.3485 +0.0183 -0.3302
   u_cmd_in.spare_word[127]$_DFF_P_/D     cmd_data[127]   hold         +0.0192   +0.0493  +0.0302
   u_cmd_in.spare_word[53]$_DFF_P_/D      cmd_data[53]    hold         +0.0209   +0.0510  +0.0302
   u_cmd_in.spare_word[56]$_DFF_P_/D      cmd_data[56]    hold         +0.0213   +0.0515  +0.0302
   u_cmd_in.spare_word[51]$_DFF_P_/D      cmd_data[51]    hold         +0.0229   +0.0530  +0.0302
   u_cmd_in.spare_word[33]$_DFF_P_/D      cmd_data[33]    hold         +0.0230   +0.0531  +0.0302
   u_band.g_pair[0].read_data[4]$_DFF_P_/SCD scan_in[0]   hold         +0.0234   +0.0536  +0.0302
   u_cmd_in.spare_word[65]$_DFF_P_/D      cmd_data[65]    hold         +0.0236   +0.0537  +0.0302
   u_cmd_in.spare_word[123]$_DFF_P_/D     cmd_data[123]   hold         +0.0248   +0.0550  +0.0302
   u_cmd_in.spare_word[81]$_DFF_P_/D      cmd_data[81]    hold         +0.0252   +0.0554  +0.0302
   u_cmd_in.spare_word[8]$_DFF_P_/D       cmd_data[8]     hold         +0.0256   +0.0558  +0.0302
   u_cmd_in.spare_word[57]$_DFF_P_/D      cmd_data[57]    hold         +0.0264   +0.0566  +0.0302
   u_cmd_in.spare_word[125]$_DFF_P_/D     cmd_data[125]   hold         +0.0265   +0.0567  +0.0302
   u_cmd_in.spare_word[58]$_DFF_P_/D      cmd_data[58]    hold         +0.0267   +0.0568  +0.0302

Sign-off's func and shift modes read the same slack at every one of these
endpoints. Every difference is one constant a database, and the whole of it
is the port budgets' reference register. The budgets count from the
register nearest the mean clock arrival, which sign-off picks on the final
layout. The flow's written constraints carry the register that the tree step
picked on estimated wires (``u_band.g_pair[1].read_data[43]``, clocked at
1.0563 ns early at fast on the routed wires, against 1.0222 ns for sign-off's
``u_span_split.spare[196]``), so the routed repair read every input port
0.034 ns better than sign-off. The ECO's sessions read the constraints before
the parasitics, which picked ``u_band.g_pair[1].read_data[34]`` on pin loads
alone (0.030 ns late). Changing one input at a time from the flow's session
towards sign-off's moved nothing else: extraction (the flow's scaled
extraction against sign-off's), two corners loaded against one, and
sign-off's copies of the Liberty files each changed every endpoint by
0.0000 ns.

``cmd_ready``: the routed repair read its output hold at -0.009 ns in r33
(-0.010 ns in r29), sign-off at +0.325 ns (+0.326 ns in r29; the +0.162 ns
quoted before was the worst of all outputs, ``reg_rdata[23]``). Of the
0.334 ns, 0.300 ns is the flow's own minimum output delay of -0.3 ns on the
command and video outputs, the guard against the neighbours' later trees
(chapter Flow, floorplan and constraints, section Constraints), and 0.034 ns
is the reference register. The resizer's hold repair reports the output
mended (0.050 ns at its last iteration in r34), and the next extraction reads
it below zero again (-0.005 ns in r34); why was not traced. The guard is the
flow's own, and the own port check reads these outputs against the
neighbours' trees.

The routed repair now reads the constraints again after each extraction, and
the ECO's sessions read them after the parasitics. Re-reading on r33's
routed database picked ``u_issue.skid[129]`` (two corners loaded) and read
``cmd_data[124]`` at +0.0177 ns against sign-off's +0.0181 ns; with the fast
corner alone it picked sign-off's own register. The ECO routing round also
repairs hold at fast to 0.05 ns on extracted wires of both corners, after
its other edits. With the flow's view within a few picoseconds of sign-off's,
the 0.05 ns margin of both repairs is what the detailed router's last round
can take back: trial t10 read 0.0502 ns after the round's repair and
0.0327 ns after its rerouting.

ECO routing round
-----------------

Trial t10 ran the new round on r33's swap database. Before its edits it read
hold at fast at +0.0017 ns (r33's sign-off: +0.0014 ns), channel 0's leaf
at 0.1499 ns typical and pair 0's lead at 1.059 to 1.272 ns. It resized the
leaf driver to ``sg13g2_buf_16`` first, which moved pair 0 to 1.059 to
1.222 ns, then read pair 1 (1.161 to 1.284 ns) near the upper end and gave
it an ``sg13g2_buf_16`` stage, then repaired hold. After rerouting: setup
+0.4116 ns at slow, hold +0.0327 ns at fast, pairs at 1.056 to 1.198, 1.058
to 1.183, 1.144 to 1.207 and 1.072 to 1.211 ns, no net over its limit, and
the worst typical clock pin 0.1159 ns (the root delay ``sg13g2_buf_16``,
under the clock figures' 0.12 ns).

Shared ties
-----------

Placement now shares each tie cell among up to eight loads in 40 um tiles
(chapter Flow, floorplan and constraints, section Scan). On r33's placed
database the tile size gave:

.. list-table::
   :header-rows: 1

   * - Tile
     - Ties left of 6,426
     - Area saved
   * - 20 um
     - 2,833
     - 26,100 um²
   * - 30 um
     - 1,650
     - 34,700 um²
   * - 40 um
     - 1,310
     - 37,100 um²
   * - 60 um
     - 1,094
     - 38,700 um²

In r34 the step left 1,100 ``sg13g2_tiehi`` of 5,010 and 210
``sg13g2_tielo`` of 1,416.

Setup after the ties: a coupled net
------------------------------------

Run r34 read setup at -0.104 ns at slow, on the routed repair's timing and
on sign-off's alike (``u_cmd_in.band_y[1]`` to ``u_pattern.w1_word[125]``;
five endpoints, 0.327 ns in all). The placement of the path's cells was
within a few um of r33's and its nets had the same length, but the net
``_24008_`` (330 um of Metal5) lay beside ``net16014`` and read 70 fF of
coupling (25 fF to that one neighbour) against 3 fF in r33, 107 fF in all
against 50 fF. Its driver, an ``sg13g2_nand2_1``, took 0.871 ns against
0.474 ns, and the next gate 0.973 ns against 0.701 ns. The repair took a pin
swap as the fix, because its estimate of the changed net (from the global
route) has no coupling, and read +0.304 ns; routed again, the path read
-0.121 ns. The routed repair now gives every net on a short setup path that
a gate drives with more than 60 fF a strong buffer at the driver. Trial t11
ran it on r34's routed database: round 2 buffered two nets (``_34489_/Y``
and ``_34583_/Y``) and read +0.512 ns at slow.

Repair buffers by cause
-----------------------

``scripts/buffer_census.py`` counted r33's frozen database by the name that
each buffer's maker gives it and the first stage database that holds it.

.. list-table::
   :header-rows: 1

   * - Cause
     - Count
     - Area (um²)
   * - placement rebuffering (timing-driven global placement)
     - 4,150
     - 32,895
   * - long wire
     - 177
     - 2,624
   * - fanout
     - 48
     - 348
   * - slew
     - 47
     - 677
   * - slew or capacitance, routed repair's round 2
     - 14
     - 294
   * - setup
     - 3
     - 25
   * - hold
     - 273
     - 4,458
   * - timing and design repair in all
     - 4,712
     - 41,321
   * - port buffering
     - 253
     - 1,983
   * - clock tree
     - 1,569
     - 30,186
   * - tie cells
     - 6,426
     - 46,637

No capacitance buffer and no split or clone is present. Of the placement
rebuffers, 2,702 are the fewest that the library's fanout limit of 8 needs
in their trees, and 96% carry more than 1 ns of setup slack at slow, so
timing does not set their number. ``scan_en`` alone has 1,016 repeaters for
5,005 sinks (714 at the least). The long-wire buffers all have at least
1.375 ns of setup slack and serve slew on nets that detour round the bank
columns. About 100 of the 185 hold buffers on scan hops have more hold slack
on the routed wires than their own delay plus the margin, but the resizer
never removes a hold buffer, and the saving (about 1,700 um²) is small. No
cause shows a share that a better choice removes at a gain worth the risk,
so no buffers were recovered; the ties alone meet the area aim.

Results
-------

Runs r36 and r37 ran commit 28d629e side by side. Every stage database of
the frozen flow, from synthesis to ``6_final.odb``, ``6_final.def`` and
``6_final.v``, was byte-identical between them, and so were sign-off's
figures and every own check's output. Runs r34 and r35 of 7b556a1 had also
matched up to the routed repair, where r35 was stopped.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r29), frozen
     - r36 and r37, frozen
     - Release 1.1 (r29), ECO
     - r36 and r37, ECO
   * - sign-off
     - ``SIGNOFF PASS rfe``
     - ``SIGNOFF PASS rfe`` (28 checks), every own check passes
     - ``SIGNOFF PASS rfe_eco``, ``eco-clock`` open
     - ``SIGNOFF PASS rfe_eco`` (29 checks); ``eco-banned`` and ``eco-clock`` miss
   * - standard-cell area
     - 638,926 um²
     - 599,979 um² (-6.1%)
     - 663,664 um²
     - 624,360 um² (-5.9%)
   * - standard cells (ties)
     - 40,486 (6,426)
     - 35,246 (1,310)
     - 41,017
     - 35,691
   * - power on the workload, typical
     - 38.94 mW
     - 38.65 mW
     - 39.87 mW
     - 39.56 mW
   * - setup at slow, func
     - +0.378 ns
     - +0.629 ns
     - +0.606 ns
     - +0.547 ns
   * - hold at fast, both modes
     - +0.014 ns
     - +0.043 ns
     - +0.007 ns
     - +0.051 ns
   * - hold buffers
     - 272, 0.70%
     - 227, 0.62%
     - 0.64%
     - +0.051 nsBUF
   * - SRAM leads, least and most, slow
     - 1.072 to 1.263 ns
     - 1.070 to 1.248 ns
     - 1.057 to 1.248 ns
     - 1.086 to 1.270 ns
   * - earliest port register, slow
     - 2.658 ns
     - 2.695 ns
     - 2.704 ns
     - 2.753 ns
   * - clock-pin slew, typical
     - 0.112 ns
     - 0.111 ns
     - 0.136 ns
     - 0.123 ns (aim 0.120)

On r36's frozen database the routed repair's own hold at the fast corner
agrees with sign-off's to 0.001 ns at every one of the twenty worst
endpoints; the only larger differences are the command and video outputs,
by the flow's own 0.3 ns guard:

.. code-block:: text

   r36 frozen database, fast corner, hold slack (ns)
   endpoint                               start point                           check        sign-off  flow     flow - sign-off
   cmd_ready                              u_cmd_in.cmd_ready$_DFF_PN0_/Q        output hold  +0.2958   -0.0052  -0.3010
   vid_data[2]                            u_drain.vid_data[2]$_DFF_PN0_/Q       output hold  +0.3333   +0.0323  -0.3010
   u_cmd_in.spare_word[64]$_DFF_P_/D      cmd_data[64]                          hold         +0.0435   +0.0445  +0.0010
   u_cmd_in.spare_word[10]$_DFF_P_/D      cmd_data[10]                          hold         +0.0463   +0.0473  +0.0010
   u_issue.skid[145]$_DFF_P_/SCD          u_halftone.out_word[153]$_DFFE_PP_/Q  hold         +0.0509   +0.0509  -0.0000
   u_issue.skid[137]$_DFF_P_/SCD          u_halftone.out_word[159]$_DFFE_PP_/Q  hold         +0.0521   +0.0521  -0.0000
   u_issue.skid[205]$_DFF_P_/SCD          u_halftone.out_word[226]$_DFFE_PP_/Q  hold         +0.0526   +0.0526  -0.0000
   u_rop.result_if_zero[145]$_DFF_P_/SCD  u_rop.result_if_zero[146]$_DFF_P_/Q   hold         +0.0526   +0.0526  +0.0000
   u_cmd_in.spare_word[82]$_DFF_P_/D      cmd_data[82]                          hold         +0.0528   +0.0538  +0.0010
   u_cmd_in.spare_word[125]$_DFF_P_/D     cmd_data[125]                         hold         +0.0528   +0.0539  +0.0010
   u_cmd_in.spare_word[80]$_DFF_P_/D      cmd_data[80]                          hold         +0.0551   +0.0562  +0.0010
   u_cmd_in.load_data[48]$_DFFE_PP_/SCD   u_pattern.brush[37]$_DFFE_PN0P_/Q     hold         +0.0561   +0.0561  -0.0000
   u_cmd_in.spare_word[84]$_DFF_P_/D      cmd_data[84]                          hold         +0.0567   +0.0577  +0.0010
   u_rop.result[17]$_DFF_P_/SCD           u_rop.result[18]$_DFF_P_/Q            hold         +0.0569   +0.0569  +0.0000
   u_cmd_in.load_data[49]$_DFFE_PP_/SCD   u_pattern.brush[8]$_DFFE_PN0P_/Q      hold         +0.0571   +0.0571  -0.0000
   u_cmd_in.spare_word[5]$_DFF_P_/D       cmd_data[5]                           hold         +0.0571   +0.0581  +0.0010
   u_cmd_in.spare_word[114]$_DFF_P_/D     cmd_data[114]                         hold         +0.0573   +0.0583  +0.0010
   u_drain.fifo_data[142]$_DFFE_PP_/SCD   u_rop.result[56]$_DFF_P_/Q            hold         +0.0581   +0.0581  +0.0000
   u_cmd_in.load_data[17]$_DFFE_PP_/SCD   u_pattern.brush[13]$_DFFE_PN0P_/Q     hold         +0.0582   +0.0582  -0.0000
   u_cmd_in.spare_word[81]$_DFF_P_/D      cmd_data[81]                          hold         +0.0588   +0.0598  +0.0010

On r36's ECO database the ECO's own timing (the updated kit's extraction,
the constraints read after it) agrees with sign-off's to 0.0000 ns at every
endpoint but the video outputs, by the same guard:

.. code-block:: text

   r36 ECO database, fast corner, hold slack (ns)
   endpoint                                   start point                             check        sign-off  flow     flow - sign-off
   vid_data[2]                                u_drain.vid_data[2]$_DFF_PN0_/Q         output hold  +0.3392   +0.0392  -0.3000
   vid_data[45]                               u_drain.vid_data[45]$_DFF_PN0_/Q        output hold  +0.3436   +0.0436  -0.3000
   u_issue.skid[205]$_DFF_P_/SCD              u_halftone.out_word[226]$_DFFE_PP_/Q    hold         +0.0506   +0.0506  -0.0000
   vid_data[29]                               u_drain.vid_data[29]$_DFF_PN0_/Q        output hold  +0.3516   +0.0516  -0.3000
   u_cmd_in.load_data[3]$_DFFE_PP_/SCD        u_cmd_in.edge_fields[34]$_DFF_P_/Q      hold         +0.0521   +0.0521  -0.0000
   u_pattern.out_word[228]$_DFFE_PP_/SCD      u_halftone.w1_word[54]$_SDFFCE_PP0P_/Q  hold         +0.0523   +0.0523  -0.0000
   u_issue.skid[206]$_DFF_P_/SCD              u_halftone.out_word[158]$_DFFE_PP_/Q    hold         +0.0529   +0.0529  -0.0000
   vid_data[22]                               u_drain.vid_data[22]$_DFF_PN0_/Q        output hold  +0.3542   +0.0542  -0.3000
   u_cmd_in.load_data[0]$_DFFE_PP_/SCD        u_cmd_in.edge_fields[48]$_DFF_P_/Q      hold         +0.0551   +0.0551  -0.0000
   u_cmd_in.load_data[9]$_DFFE_PP_/SCD        u_cmd_in.edge_fields[32]$_DFF_P_/Q      hold         +0.0552   +0.0552  -0.0000
   u_cmd_in.load_data[1]$_DFFE_PP_/SCD        u_cmd_in.edge_fields[2]$_DFF_P_/Q       hold         +0.0553   +0.0553  -0.0000
   u_cmd_in.spare_word[64]$_DFF_P_/D          cmd_data[64]                            hold         +0.0556   +0.0556  +0.0000
   u_band.g_pair[0].read_data[4]$_DFF_P_/SCD  scan_in[0]                              hold         +0.0559   +0.0559  +0.0000
   u_cmd_in.load_data[34]$_DFFE_PP_/SCD       u_cmd_in.edge_fields[33]$_DFF_P_/Q      hold         +0.0561   +0.0561  -0.0000
   u_reg_bridge.rdata_hold[17]$_DFFE_PP_/SCD  scan_in[6]                              hold         +0.0565   +0.0565  +0.0000
   u_issue.skid[207]$_DFF_P_/SCD              u_halftone.out_word[152]$_DFFE_PP_/Q    hold         +0.0572   +0.0572  -0.0000
   u_rop.result_if_zero[145]$_DFF_P_/SCD      u_rop.result_if_zero[146]$_DFF_P_/Q     hold         +0.0573   +0.0573  -0.0000
   u_cmd_in.load_data[12]$_DFFE_PP_/SCD       u_cmd_in.edge_fields[46]$_DFF_P_/Q      hold         +0.0579   +0.0579  -0.0000
   u_rop.result[17]$_DFF_P_/SCD               u_rop.result[18]$_DFF_P_/Q              hold         +0.0586   +0.0586  -0.0000
   u_cmd_in.spare_word[57]$_DFF_P_/D          cmd_data[57]                            hold         +0.0591   +0.0591  +0.0000

The routed repair of r36 read setup at -0.142 ns at slow before its rounds,
as r34 did, and +0.511 ns after round 2, which buffered 16 nets (14 over or
near their limits and the two heavy nets of the write-word path). In a checkout of 5e1e3b7 (the same flow, RTL and constraints as
28d629e) holding r36's databases and runs/signoff.csv, ``signoff run
signoff/rfe.toml --release`` gave ``SIGNOFF PASS rfe`` (29 checks), ``signoff
run signoff/rfe_eco.toml --release`` gave ``SIGNOFF PASS rfe_eco`` (30
checks), and ``make views views-check pin-order-check`` passed for both
databases.

The ECO database of r36 misses two of its own checks. ``eco-banned`` found
six ``sg13g2_dlygate4sd3_1``, a delay cell that the late kit bans: the
routing round's new hold repair chose them, because the round did not take
the swap stage's list of banned cells (sign-off's own checks do not judge
the late kit's list, so ``SIGNOFF PASS rfe_eco`` stands). The round now reads
that list (fe2c6ec). Trial t12 ran that round alone on r36's swap database
(eight threads, not the flow's four): its hold repair read +0.0503 ns at
fast, the routed database read +0.0394 ns on the flow's own view (the video
outputs' guard), the leads and the one clock net over the aim came out as in
r36, and ``scripts/banned_cells.py`` counted no banned cell of 168,624
instances. No full run has used the fix yet, so the ECO's sign-off on it is
not known. ``eco-clock`` read the typical
clock-pin slew at 0.123 ns at ``clock_trunk_gate3_1/A``, against the 0.120 ns
aim, on the net of the root delay stage ``clock_root_delay20011``. The round
listed it (0.1230 ns) but an ``sg13g2_buf_16`` has no stronger size; the two
drivers that it did resize (channel 0's leaf at 0.1486 ns and a drain FIFO
leaf at 0.1333 ns) left the list. Splitting a root stage's loads between two
drivers in the round, as the tree step does for the hubs, is the remedy left
and was not tried. Pair 0's lead, the other half of release 1.1's listed
margin, now keeps its margin on the ECO database (1.086 to 1.186 ns).

Against release 1.1, setup on the ECO database is 0.059 ns lower (+0.547
against +0.606 ns), and the frozen database's insertion delay and register
skew at slow are 0.031 and 0.019 ns higher (2.850 and 0.476 ns against 2.819
and 0.457 ns); every one keeps its limit and margin. Power, frozen setup, the
port registers' window and the SRAM leads are no worse than release 1.1's.

Not done
~~~~~~~~

- Release 1.2 was not named, because of the two ECO misses above.

- The 817 differing bytes of r34's and r35's ``5_1_grt.odb`` were not
  traced. r35, r36 and r37 wrote the same file.
- No repair buffer was recovered (section Repair buffers by cause).
