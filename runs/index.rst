Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Standard-cell area (um2)
     - Record
   * - r01
     - c965234
     - synthesis, NUM_STEPPERS 1 to 3
     -
     -
     -
     -
     -
     - 519,603 (1 stepper, ABC buffers included)
     - r01_steppers.rst
   * - r02
     - 536a3b8
     - placement (ideal clocks)
     - +0.304
     - 0.000
     -
     -
     -
     - 605,676 placed (53% with macros)
     - r02_place.rst
   * - r03
     - 536a3b8
     - clock tree (placement parasitics)
     - +0.197
     -
     - +0.050 (fast)
     -
     -
     - 184 hold buffers, 0.44% of cell area
     - r03_clock_tree.rst
   * - r04 route
     - 536a3b8
     - route and GDS (stock tree)
     - -1.251
     - -3.914
     - -0.021 (fast)
     - 0
     - 0
     - about 703,000
     - r04_route.rst, r05_signoff.rst
   * - r04 route2
     - 536a3b8 with the routing margins
     - route and GDS (stock tree)
     - -1.049
     - -1.480
     - -0.044 (slow)
     - 0
     - 0
     - about 705,000
     - r04_route.rst
   * - r06
     - 925a532
     - make signoff from a clean checkout: GDS and whole sign-off
     - +0.354
     - 0.000
     - -0.107 (slow, scan inputs)
     - 0
     - 0
     - 679,872
     - r06_signoff.rst
   * - r07
     - 7fda196
     - clock tree, route and final report from r06's placement; sign-off subset
     - +0.423
     - 0.000
     - -0.031 (fast, scan input)
     - 0
     - 0 (router)
     - not read
     - r07_names.rst
