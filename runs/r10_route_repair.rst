r10: routed repair with sign-off's corner scaling
=================================================

Two trials of the detailed-routing stage alone (``do-5_2_route``) on run r09's
global route, with the routed repair of commit 2f6d7c7: extraction in a
session of its own, capacitance scaled by 1.12 at slow and 0.88 at fast, and
the nets changed by the repair estimated from the global routes. Each trial
wrote a routed database and nothing after it.

With sign-off's scaling the slow corner read setup 0.6 ns worse than the
nominal extraction of r09 (-0.022 ns against +0.567 ns before repair), and
eight slew, four fanout and six capacitance pins over their limits:

.. code-block:: text

   route_repair: before slow setup WNS -0.022 ns, hold WNS 0.089 ns
   route_repair: before fast setup WNS 2.937 ns, hold WNS 0.009 ns
   _45768_/A1                              2.51    3.04   -0.53 (VIOLATED)
   u_band.g_bank[1].u_sram.u_macro/A_DIN[51]    0.60    0.62   -0.02 (VIOLATED)
   _46472_/Y                               0.30    0.34   -0.04 (VIOLATED)
   u_pattern.u_tile_sram.u_macro/A_DOUT[47]    0.06    0.08   -0.02 (VIOLATED)

The first trial had one round of repair. It met setup (+0.474 ns) and hold
(+0.030 ns at fast), but four pins stayed over: ``_46472_/Y`` and
``_46484_/Y`` (``sg13g2_nor2_2`` driving write data from the north band to a
pair channel, 1,478 to 1,546 um routed), the bank's ``A_DIN[51]`` (a write-data
register of pair 0 that also drives a scan input and a buffer 170 um away) and
the tile SRAM's ``A_DOUT[47]`` (317 um to its one load). The resizer had
placed no buffer on them, since on the straight line across the bank column
the nets looked short enough.

The second trial added the second round. It gave those four nets a buffer of
their own and routed eight nets again:

.. code-block:: text

   route_repair: round1 slow setup WNS 0.474 ns, hold WNS 0.148 ns
   route_repair: round1 fast setup WNS 2.937 ns, hold WNS 0.030 ns
   route_repair: round 2 buffered 4 nets
   route_repair: 4 cells added, 8 nets routed again
   route_repair: after  slow setup WNS 0.474 ns, hold WNS 0.148 ns
   route_repair: after  fast setup WNS 2.937 ns, hold WNS 0.030 ns
   route_repair: after slew, capacitance and fanout misses
   Took 893 seconds: source /work/main/flow/route_repair.tcl

No pin was left over a limit, no antenna violation was left, and the stage
took 27 minutes on six threads, 15 of them in the repair. The trial did not
run sign-off; run r11 does.
