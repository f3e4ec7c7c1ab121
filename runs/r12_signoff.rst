r12: closing sign-off of the frozen design
==========================================

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
944a4c3, with an empty HOME, four threads to the clock tree and eight for
routing and sign-off, 81 minutes in all. The verdict was ``SIGNOFF PASS rfe``
with 28 checks passed (lock, frozen, rebuilt, levels, faults and record had
nothing to judge: no shared lock in the checkout, no frozen table, no
hardened block, no fault entry, and the record was written by this run), and
every own check passed. ``runs/signoff.csv`` holds the recorded figures.

The own clock and port checks of this run did not read sign-off's extracted
parasitics as intended: ``mk/signoff.mk`` of 944a4c3 did not pass them on, so
the two checks timed the clock-tree database with the flow's estimate. Both
were run again afterwards on this run's final database with sign-off's
parasitics at every corner (``make clock-figures port-timing
OWN_SPEF_DIR=build/signoff/rfe/parasitics``, with ``port_timing.tcl`` of
c2ccfd1, since the script of 944a4c3 crashed reading arrivals from a SPEF).
Both then miss, by small amounts, and stand in ``signoff/pending``:

.. code-block:: text

   clock_figures: slow    sram_lead_pair0_least          0.946 ns  limit 1.0 to 1.3  MISS
   port_timing: fast  command  hold  worst slack  -0.005 ns  MISS
   port_timing: fast  video    hold  worst slack  -0.001 ns  MISS

Extraction reads pair 0's launch registers and the port registers 0.05 to
0.07 ns earlier than the estimate on which the tree's delay stages were set.
Sign-off's own setup, hold and port budgets pass, so neither costs a timed
path; the lead and the neighbours' trees are the block's own targets.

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
     - 2.783, 1.778, 1.214 ns
   * - register skew, slow, typical, fast (extracted)
     - at most 0.6 ns
     - 0.319, 0.189, 0.114 ns
   * - port registers, slow (extracted)
     - 2.6 to 3.0 ns, within 0.4 ns of the mean
     - 2.610 to 2.722 ns, -0.042 to +0.069 ns
   * - SRAM lead, slow (extracted)
     - 1.0 to 1.3 ns
     - 0.946 to 1.128 ns (pair 0 short)
   * - port hold against the neighbours' trees, fast (extracted)
     - slack >= 0
     - command -0.005 ns, video -0.001 ns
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
