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
