r09: whole sign-off of the closure flow
=======================================

``make signoff`` from a clean checkout of commit 61a167a, with an empty HOME,
four threads to the clock tree and eight for routing and sign-off. The flow
took 34 minutes to GDS and the whole run 70 minutes. The verdict was
``SIGNOFF FAIL``: 25 checks passed and routing, DRC and electrical failed.
Every own check passed except the size count, whose script ended with
``SystemExit: 0``, which ``openroad -python`` reports as an error.

What passed
-----------

Setup, hold and every other timing check passed in both modes at all three
corners, with sign-off's extraction. The scan-input hold miss of r07 is gone:
the routed repair found it at +0.019 ns and gave it one buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r09
   * - setup, slow func
     - +0.423 ns
     - +0.355 ns
   * - hold, fast
     - -0.031 ns
     - +0.041 ns (``scan_in[2]`` into the register bridge)
   * - hold, typical
     - -0.004 ns
     - +0.101 ns
   * - hold buffers
     - 210 (0.50% of cell area)
     - 43 (0.10%)
   * - insertion, slow, extracted
     - 2.894 ns
     - 2.842 ns
   * - register skew, slow, extracted
     - 0.400 ns
     - 0.262 ns
   * - port registers, slow, extracted
     - 2.613 to 2.823 ns
     - 2.660 to 2.747 ns
   * - IR drop, fed at every TopMetal1 point
     - 0.169%
     - 0.167%
   * - power on the workload
     - 43.1 mW
     - 43.1 mW

Equivalence, the RTL match, gate simulation on both netlists, crossings,
structure, clocks, LVS, antennas and the grid passed.

What failed, and why
--------------------

.. code-block:: text

   fail rules/Min_Area/Metal2: 8803 in build/signoff/rfe/routing/violations.txt
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   fail rule/M2.d: 30022 of 'Min. Metal2 area (µm²) = 0.144'
   fail rule/M5.b: 464 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 μm.' at (83.13, 771.52) in rfe
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst _46472_/Y 343.3 fF (at most 300)
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_band.g_bank[1].u_sram.u_macro/A_DIN[51] 0.6153 ns (at most 0.5952)

- Min-area markers on Metal2 to Metal4: the routed repair extracted the
  design in the routing session, and ``extract_parasitics`` removes the
  router's patches from the database that it extracts, so the written route
  had none. The repair now extracts a written copy in a session of its own.
- M5.b: pdngen takes the stripe offset as the strap's centre, not its lower
  edge, so the 1.4 um Metal5 straps sat 0.18 um from the Metal5 landing of the
  rail stack below them (a notch on the same net, at every TopMetal1
  crossing). The offset is now 24.57 um, which centres the strap in its row,
  0.56 um from the landings on both sides.
- Slew and capacitance: the routed repair read the nominal extraction at both
  corners, while sign-off scales the capacitance by 1.12 at the slow corner
  and 0.88 at the fast one. The repair now reads the same scaling. The nets
  over the limit are two-pin and three-pin nets that cross a bank column on
  the straight line but are routed round it (``_04662_``: 461 um apart, 1,304
  um routed).

Also seen
---------

The write-data nets reach all four pairs from the logic in the north band, so
they are long whatever the placement: 1,563 um on average for pairs 0 and 1,
1,054 and 1,226 um for pairs 2 and 3, and up to 2,478 um. The read-data
outputs are 52 to 603 um on average. Run r06 had the same lengths within 2%.
