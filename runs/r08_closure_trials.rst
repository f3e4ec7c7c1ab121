r08: closure trials on the floorplan, grid, clock estimate and routed repair
==========================================================================

These trials were run on the databases of runs r06 and r07 and on a placement
of commit 61a167a, each in an OpenROAD session of its own, to decide the
changes that the closing run carries. None of them wrote a final database.

Metal5 over the logic
---------------------

pdngen was run alone on the tapcell database with core-wide Metal5 straps
added to the grid. With 2.0 um straps at any offset (over a rail, beside a
rail or between two rails), and with a Metal1 to Metal5 connection added, it
stopped after one second:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (10.0800, 26.2400) - (407.5200, 41.8000) on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (10.0800, 75.3800) - (407.5200, 90.9400) on Metal1 for nets: VDD
   ...
   [ERROR PDN-0179] Unable to repair all channels.

Every channel lies along one strap. The rails join TopMetal1 by stacks whose
Metal5 landing is 0.62 um tall (the TopVia1 array 1.26 um), and a horizontal
Metal5 strap over or next to a rail leaves no room for them, so each rail that
a strap shadows is cut off from TopMetal1 along its whole length. pdngen then
tries to repair the channel with more straps, which meet the same obstruction.
That is the loop that did not end in 31 minutes in the first pass. A 1.8 um
strap failed too; a 1.4 um strap passed, and pdngen built the whole grid in
one second. These offsets were meant as the strap's lower edge, but pdngen
takes them as its centre, so the 1.4 um strap lay 0.18 um from the landings
below it, which run r09's DRC found (M5.b). The grid now has 1.4 um Metal5
straps centred in their row, 0.56 um from the landings on both sides, at a
pitch of 98.28 um (26 rows), which take 3.4% of the Metal5 tracks over the
logic.

Spine region
------------

A region between the bank columns (292 x 934 um) was given the 942 issue and
ROP registers and the 2,016 cells that only they read (79,451 um², 29% of the
region), found by query from the register names and their fan-in cones. The
global placer of this OpenROAD build computes the free area of a region
wrongly and diverges:

.. code-block:: text

   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density -0.0600.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

An exclusive region gave the same overflow (1.2041, unchanged for 170
iterations) and was stopped. The spine units are therefore left where the
timing-driven placer puts them, and the long write-data nets are repaired on
extracted parasitics after routing (below). The closing run reports the
result.

Clock wire estimate
-------------------

The clock figures of run r07's routed database were read at the slow corner
with sign-off's extracted parasitics and with three estimates:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Insertion (ns)
     - Register mean (ns)
     - Skew (ns)
     - Port registers (ns)
   * - sign-off's extraction
     - 2.894
     - 2.691
     - 0.400
     - 2.613 to 2.823
   * - platform clock value (2.49 ohm/um, 0.145 fF/um)
     - 2.920
     - 2.838
     - 0.254
     - 2.786 to 2.878
   * - Metal3
     - 2.951
     - 2.835
     - 0.292
     - 2.797 to 2.885
   * - Metal4
     - 2.886
     - 2.683
     - 0.390
     - 2.624 to 2.802

The tree's wires lie mostly on Metal4, and the Metal4 estimate comes within
10 ps of the extraction. The tree is now built and balanced with it, and the
root delay stops at 2.80 to 2.88 ns so that the late kit's capacitance finds
room under the 3.0 ns cap.

Repair on extracted parasitics
------------------------------

``route_repair.tcl`` was sourced on run r07's routed database in a session
of its own, with both corners loaded. Its extraction read what sign-off read
(fast hold -0.028 ns against sign-off's -0.031 ns on ``scan_in[1]``), and its
repairs fixed every miss:

.. code-block:: text

   route_repair: before slow setup WNS 0.561 ns, hold WNS 0.012 ns
   route_repair: before fast setup WNS 2.863 ns, hold WNS -0.028 ns
   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0035] Found 3 fanout violations.
   [INFO RSZ-0036] Found 5 capacitance violations.
   [INFO RSZ-0038] Inserted 5 buffers in 13 nets.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   route_repair: 10 cells added, 25 nets routed again

The detailed router, started from the database file, then stopped on wires it
had written itself:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.48, 405.6) end=(0.96, 405.3), layer Metal3 on net cmd_ready

54 nets were listed, all on off-grid pins (the ports and the SRAM pins). In
the flow the stage runs in the detailed-routing session, where the router
updates its own design incrementally instead of reading the wires again; the
closing run shows whether that holds.
