r12: closing sign-off of the frozen design
==========================================

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
944a4c3, with an empty HOME, four threads to the clock tree and eight for
routing and sign-off, 81 minutes in all. The verdict was ``SIGNOFF PASS rfe``
with 28 checks passed (lock, frozen, rebuilt, levels, faults and record had
nothing to judge: no shared lock in the checkout, no frozen table, no
hardened block, no fault entry, and the record was written by this run), and
every own check passed. ``runs/signoff.csv`` holds the recorded figures.

The routed repair ran two rounds. The first repaired seven nets and met setup
and hold; the second buffered seven nets still over their limits (four SRAM
inputs, two tile SRAM outputs, one write-data net) and repaired setup after
its design repair, which added 27 cells. No third round was needed:

.. code-block:: text

   route_repair: before slow setup WNS 0.394 ns, hold WNS 0.091 ns
   route_repair: before fast setup WNS 2.912 ns, hold WNS 0.008 ns
   route_repair: round 2 buffered 7 nets
   route_repair: 27 cells added, 63 nets routed again
   route_repair: after  slow setup WNS 0.185 ns, hold WNS 0.150 ns
   route_repair: after  fast setup WNS 2.913 ns, hold WNS 0.030 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - r12
   * - setup, func (slow, typical, fast)
     - slack >= 0
     - +0.185, +2.279, +2.903 ns
   * - setup, shift (slow, typical, fast)
     - slack >= 0
     - +3.628, +5.620, +6.767 ns
   * - hold, both modes (slow, typical, fast)
     - slack >= 0
     - +0.182, +0.100, +0.039 ns
   * - insertion, slow, typical, fast (extracted)
     - at most 3.0 ns
     - 2.842, 1.867, 1.320 ns
   * - register skew, slow, typical, fast
     - at most 0.6 ns
     - 0.262, 0.190, 0.159 ns
   * - port registers, slow
     - 2.6 to 3.0 ns, within 0.4 ns of the mean
     - 2.660 to 2.747 ns, -0.068 to +0.019 ns
   * - SRAM lead, slow
     - 1.0 to 1.3 ns
     - 1.020 to 1.231 ns
   * - hold buffers
     - under 8% of cell area
     - 46, 0.111%
   * - IR drop, fed at the chip's TopMetal2 crossings
     - at most 3%
     - 0.169% (2.0 mV)
   * - power on the workload, typical
     -
     - 43.2 mW
   * - DRC, LVS, router markers, antennas
     - none
     - none
   * - die
     - at most 3,774,700 um²
     - 2,447.52 x 1,542.24 um, 3,774,663 um²

The worst paths of each mode and corner are in ``r12_paths_*.txt``. The
worst setup path at slow runs from the issue stage's drain flag to pair 2's
clock-gate enable; the worst hold path is ``scan_in[2]`` into the register
bridge (+0.039 ns at fast).

Size by class, as ``scripts/size_count.py`` reads the final database (fill
left out):

.. list-table::
   :header-rows: 1

   * - Class
     - Instances
     - Area (um²)
   * - logic
     - 23,288
     - 207,609
   * - scan flops
     - 4,982
     - 316,382
   * - clock tree (buffers and balancing loads)
     - 1,706
     - 66,879
   * - timing repair buffers (port buffers included)
     - 4,735
     - 38,415
   * - hold buffers
     - 46
     - 751
   * - tie cells
     - 6,426
     - 46,637
   * - antenna diodes
     - 232
     - 1,263
   * - standard cells
     - 41,415
     - 677,936
   * - SRAMs
     - 10
     - 1,344,489

Not run here: the late-kit ECO, which starts from this database (run r13).
The register bridge's reset rules still assume ``clk_core`` faster than twice
``clk_reg``.
