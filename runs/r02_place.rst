Run r02: placement on the generated floorplan
=============================================

The whole design (commit 536a3b8, ``NUM_STEPPERS`` 1) was taken through
``make place``: synthesis, the generated floorplan, scan flops, power grid,
timing-driven global placement, scan stitching into nine chains, repair and
detailed placement, on four threads in 6 min 49 s. Timing is read at the slow
corner with ideal clocks, scan flops and clock gates in, 5% derates early and
late, and 0.26 ns setup uncertainty.

Three placements were made while the constraints settled. The first one left
``test_mode`` free in the flow, so its paths into the ``clk_reg`` registers
fell under the crossing bound, and its floorplan left out the 6,426 tie cells
that the floorplan stage adds (one per constant load), so the core came out at
53.2% instead of 52%. Holding ``test_mode`` at 0 in the flow's own mode (sign-off
times the shift mode with it at 1) and counting the tie cells in the core size
gave the third run.

.. list-table::
   :header-rows: 1

   * - Placement
     - Worst setup slack (ns)
     - Starting utilization
   * - first
     - -0.338
     - 53.2%
   * - second
     - -0.036
     - 52%
   * - third (r02)
     - +0.304
     - 52.0%, 53% after placement

The worst path (``r02_place_worst_path.txt``) runs from
``right_acc[12]`` to ``right_acc[37]`` in the stepper: the last setup step
compares the 48-bit product against the clamp limit, selects the clamp and adds
the edge, all in one cycle. A ``sg13g2_nor4_1`` in the compare drives 47 fF and
takes 1.05 ns. It is a setup path of the stepper, not the per-line loop, and it
meets by 0.30 ns. The next paths are the pattern aligner's phase sum
(+0.53 ns) and the SRAM read into a pair's read-data register (+0.63 ns,
before the SRAM clock lead that the clock tree will add).

``signoff run --early`` on the placed database passed lock, sdc, constrained
and exceptions. ``scripts/check_floorplan.py`` passed all 158 items. Routing,
the clock tree targets and the static IR drop were not run here. The layout
picture is ``layout_placed.png``, drawn by ``scripts/layout_picture.py``: the
placer gathered most of the logic in the north band between the north SRAMs
and the upper banks rather than in the spine, and the pair registers sit in
their channels.
