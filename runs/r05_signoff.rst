Run r05: first whole sign-off on a routed database
==================================================

``signoff run signoff/rfe.toml -D variant=route -j 8`` was run once on the
routed database of r04 (variant ``route``: the stock clock tree of the base
flow, routing with the stock repair at global route). It took 31 minutes and
ended in a fail:

::

    SIGNOFF FAIL rfe (not signed off): 21 passed; failed: structure, crossings, power, ir,
    parasitics, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Function, equivalence, placement, grid, routing, antennas, DRC and LVS passed.
DRC ran the main and the extra rules on the whole die in 31 minutes, with the
SRAMs as black boxes, and found nothing. Density was not checked. The own
checks were run on the same results with
``make -k own-checks OWN_RESULTS=build/flow/results/ihp-sg13g2/rfe/route``.
The failures fall into six classes. The first two and the last were mended
after the run (commit 925a532: scan buffer names without brackets, the SRAM
output entry, the interrupt crossing and the reserved input bits), and a run
of ``structure`` and ``crossings`` alone on the same database then found
nothing under their rows. ``signoff/pending`` lists the misses that remain,
with the figures of the second routing below.

Names that the SPEF reader cannot find
--------------------------------------

The scan stitch names its nine port buffers ``scan_out[N]_scan_buffer``. The
SPEF escapes the brackets, and the timer then finds neither the instances nor
their nets:

::

    [WARNING STA-1648] .../slow_1p08V_125C.spef line 255343, instance scan_out\[4\]_scan_buffer:A not found.
    fail slow_1p08V_125C: 18 of 43159 loaded nets have no or partial parasitics (unrouted or open?)
    error run: the parasitics do not fit the layout (instance scan_out\[4\]_scan_buffer:A not found)

This fails ``parasitics`` and stops ``power`` and ``ir``. Names without
brackets in the stitch script are the fix. On a copy
of the database with only these nine instances renamed, ``parasitics``,
``power`` and ``ir`` passed: 43.9 mW on the workload at the typical corner,
and a static drop of 1.52 mV (0.13%) on VDD and 1.23 mV on VSS with every
TopMetal1 pin as a feed point. That drop takes no account of the chip's
TopMetal2 feed points, which ``[power] sources`` does not name yet.

The same copy showed one more item of the stitch: ``scan_in[5]`` to
``scan_in[8]`` reach logic with no port buffer (``electrical``, item
``port_buffers``).

Configuration entries that match nothing
----------------------------------------

The entry under ``[[timing.macro_pin]]`` names ``*/u_macro/A_DOUT*``. The flat
instance names join their levels with a dot, so the pattern matches no pin and
``electrical`` could not run. The crossing entry for the interrupt names
``u_regs.irq_q``, while synthesis keeps the register as ``u_regs.irq``, so the
interrupt crossing is unlisted and the entry matches nothing. ``record`` has
no row in ``runs/signoff.csv`` yet.

With ``*u_macro/A_DOUT*`` in a copy of the configuration, on the renamed copy,
``electrical`` ran and failed on slew and capacitance, which is the next
class.

Long nets after routing
-----------------------

Setup at the slow corner misses by 1.251 ns on 17 endpoints. Five of them run
from ``u_rop.pair[4]`` into ``u_rop.result[40..46]``, two from
``u_issue.inflight_drain[4]`` into the write data of pair 0 (-0.083 ns), and
ten are SRAM reads (next class). The pair mux of the
ROP was placed in the channels of the right column, and the result register in
the north band. Its nets cross the banks, which block Metal1 to Metal4, so
they run around them on 230 to 330 fF of wire, still driven by unit-drive
gates:

::

     1  331.8633    3.0690    2.4538    7.3290 v _45721_/Y (sg13g2_nand2_1)
     1  229.2492    3.0985    3.6338   10.9628 ^ _45725_/Y (sg13g2_a21oi_1)
                                       -1.2509   slack (VIOLATED)

The same nets make most of the 54 slew and 28 capacitance misses at the slow
corner (worst 448 fF on ``_46465_/Y`` against 300 fF). The worst slew is on a
hold buffer (``hold20634``, ``sg13g2_dlygate4sd3_1``) that the repair at
global route added after its design repair, driving ``A_DIN[2]`` of banks 6
and 7 at 3.05 ns against 0.595 ns. The repair at global route had left these
nets just inside the limits on estimated wires. The extracted slow corner
carries 12% more capacitance.

SRAM clock lead missing
-----------------------

The stock tree clocks the SRAMs no earlier than the registers that launch into
them (``clock-figures``: lead of -0.498 to -0.019 ns in every pair at the slow
corner, against 1.0 to 1.3 ns). This gives the ten setup misses on the reads
of banks 0 and 4 into their pairs' read-data registers (worst -0.137 ns into
``u_band.g_pair[0].read_data[40]``), and the three
hold misses at the fast corner into the mask SRAM's data inputs (-0.021 ns).
It also leaves 1,776 delay cells in the design (4.1% of the cell area).

Clock tree figures
------------------

At the slow corner the stock tree reaches 3.150 ns of insertion and 0.647 ns
of register skew, and port registers lie 2.568 to 3.146 ns from the port.
One clock pin (``u_cmd_in.spare_word[1]``) sits on a leaf whose buffer stands
880 um away, and its slew at the typical corner is 237 ps against 150 ps.
Video hold against the neighbours' trees (``port-timing``) misses by 0.067 ns
at the fast corner.

Design
------

``structure`` finds 48 inputs that no logic reads (``cmd_data[96..113]`` and
``reg_wdata[2..31]``), with no ``[[allow]]`` entry.

Second routing
--------------

The checks that follow from the layout were run again on the second routing
of r04 (``route2``, with margins on the repair at global route), on a copy
with the nine scan buffers renamed and with ``*u_macro/A_DOUT*`` in a copy of
the configuration, in 27 minutes. Routing, antennas, parasitics, power
(43.9 mW), IR drop (0.13%), DRC and LVS passed.
Setup at the slow corner rose to -1.049 ns on 10 endpoints (nine SRAM reads
and one ROP path whose net global routing took 2,891 um around the right
column), and the slew and capacitance misses at the slow corner fell to 15 and
8. Hold now misses by 0.044 ns at the slow corner, 0.027 ns at the typical
and 0.042 ns at the fast, all on writes into the SRAM data inputs, and by
0.001 ns in the shift mode at the fast corner (a scan path into a bank address
register). The one
clock pin with slow slew is unchanged (235 ps).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - ``route``
   * - setup, slow corner, func
     - -1.251 ns, 17 endpoints
   * - hold, fast corner, func
     - -0.021 ns, 3 endpoints
   * - setup and hold, shift mode
     - +4.510 ns, +0.041 ns
   * - routing, antennas, DRC, LVS
     - pass (0 router markers, 0 antenna violations)
   * - wire length, signal nets
     - 2,407,200 um
   * - power, static drop (renamed copy)
     - 43.9 mW, 0.13%
   * - own checks
     - four-state simulation, scan flush, layout figures and banned-cell
       count pass; clock figures miss at the slow corner, port timing
       misses video hold at the fast corner
