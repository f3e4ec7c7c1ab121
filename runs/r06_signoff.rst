Run r06: make signoff from a clean checkout
===========================================

``make signoff`` ran on a fresh clone of commit 925a532 with an empty build
folder: synthesis, floorplan, placement, the clock tree by region, routing on
four to eight threads, GDS, then ``signoff run signoff/rfe.toml`` with every
check in both modes at the slow, typical and fast corners, then the project's
own checks. It took 64 min 34 s in all, of which the sign-off command took
about 40 min (26 min of it DRC with the kit's main and extra rules).

The verdict was ``SIGNOFF FAIL rfe (not signed off): 19 passed; failed:
gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, slack,
electrical, record``.

What passed
-----------

Lock, design, size, bench, coverage, mutants, placement, macros, grid,
routing, antenna, DRC, LVS, corners, clocks, constrained, exceptions, sdc and
goals passed. Setup meets in every mode and corner with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow setup (ns)
     - Typical setup (ns)
     - Fast setup (ns)
   * - func
     - +0.354
     - +2.088
     - +2.772
   * - shift
     - +4.505
     - +6.155
     - +7.089

The worst func path at the slow corner runs from ``u_issue.inflight_drain[4]``
to a pair's write-data register (``r06_paths_func_slow.txt``). The clock
figures of the own script on the final database (placement parasitics) met
every limit: insertion 2.937 ns, register skew 0.249 ns, port registers 2.813
to 2.896 ns and within 0.042 ns of the mean, SRAM lead 1.051 to 1.281 ns at
the slow corner. The port-timing check against the neighbours' 3.0 ns trees
passed at both corners (video hold +0.371 ns slow, +0.145 ns fast), and the
hold-buffer share was 0.504%. Nothing lies on TopMetal2 in the database or the
GDS.

Failures by class
-----------------

Name collisions (gatesim, equiv, rtl, structure, crossings, power, ir,
parasitics, and the own xcheck and scan flush on the final netlist). The
clock-tree hooks created nets with the same names as their buffers
(``insert_buffer -buffer_name X -net_name X``, and ``dbNet_create`` with the
stage's name). The written netlist then declares one name twice:

.. code-block:: text

   final.v:123090: ERROR: Cannot add cell `\clock_branch_delay20436' because a
   signal with the same name was already created at final.v:417.7-417.30!
   103 of 41801 loaded nets have no or partial parasitics (unrouted or open?):
   clock_branch_delay20455, ...

Every check that reads the final netlist stopped there, and the parasitics
reader left those clock nets without RC. The hooks now give every net its own
name (``_net``). A clock-tree stage rerun on the placed database of this run
with the change was checked for names shared by a net and an instance; a full
run with it has not been made.

Hold on scan paths (slack). Four scan inputs miss hold into the first flop of
their chains (-0.107 ns at the slow corner, -0.088 ns at the fast, 43 endpoints
at the fast corner), with one chain step between a pair register and a command
register. The flops are clocked near 2.9 ns and the scan inputs arrive through
a single port buffer; hold was last repaired with placement parasitics.

Electrical. Eight slew and seven capacitance pins over at the slow corner, on
nets that global routing takes around the bank columns (worst 3.027 ns against
2.507 ns, 327.8 fF against 300 fF), and the tile SRAM's ``A_DOUT[45]`` at
75.4 fF against the 64 fF that its Liberty means.

Record. ``runs/signoff.csv`` has no row yet.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state simulation
     - RTL and synthesized netlist pass (``cmd_ready`` 515 cycles after the
       release); final netlist does not compile (name collision)
   * - banned cells (figure only)
     - 12,363: 210 ``dlygate4sd3_1``, 4,035 ``buf_1``, 3,139 ``inv_1``, 4,979
       ``sdfrbpq_1``
   * - scan flush
     - nine chains traced (614, seven of 615, 63); the flush did not compile
   * - clock figures
     - pass at every corner
   * - layout figures
     - pass: starting utilization 51.9%, aspect 1.597, hold buffers 0.504%,
       no TopMetal2 shape
   * - port timing
     - pass at both corners
