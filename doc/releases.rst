Release notes
=============

Griselinia-RFE is released as two routed databases of one design. The frozen
database ``base`` is built on the IHP SG13G2 kit as released, and the ECO
database ``eco`` closes it again on the kit's late release (chapter Late kit
update and ECO). A release is a commit of the repository together with the
databases of the sign-off run on which it was checked. Every release keeps the
outline of release 1.0, a die of 2,447.52 x 1,542.24 um, and its macros, pins
and pin order.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Sign-off run
     - Frozen database
     - ECO database
     - Power, frozen and ECO
   * - 1.0
     - 1eb6cac
     - r17
     - ``SIGNOFF PASS rfe``, every own check passed
     - ``SIGNOFF PASS rfe_eco``, every ECO check passed
     - 51.42 and 52.52 mW
   * - 1.1 (power recovery)
     - bc919c3
     - r29
     - ``SIGNOFF PASS rfe``, every own check passed
     - ``SIGNOFF PASS rfe_eco``, every ECO check but ``eco-clock`` passed
     - 38.94 and 39.87 mW
   * - 1.2 (hand-off hardening and area recovery)
     - not made
     - r36 and r37 (28d629e)
     - ``SIGNOFF PASS rfe``, every own check passed
     - ``SIGNOFF PASS rfe_eco``, ``eco-banned`` and ``eco-clock`` miss
     - 38.65 and 39.56 mW
   * - 1.2, after the register bridge repair
     - not made
     - r44 and r45 (fd68a9f)
     - ``SIGNOFF PASS rfe``, every own check passed
     - ``SIGNOFF PASS rfe_eco``, every ECO check passed
     - 39.01 and 40.01 mW

Power is read on the testbench's sustained workload run (``+test=workload
+seed=10``) at the typical corner, by sign-off's classes.

Release 1.0
-----------

Release 1.0 is the first release. It holds the RTL, testbench, constraints
and flow of the frozen design, and the late-kit ECO on its routed database.
Against
the closing frozen run r12 (run record "r12: closing sign-off of the frozen
design"), the flow holds ``cmd_ready`` and the video outputs to a minimum
output delay of -0.3 ns, so that it repairs their hold against the
neighbours' later trees, and the tree aims each SRAM lead at 1.24 ns on the
placement estimate.

The frozen database is that of run r17, a ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of commit 4dbeccd. Its ECO was
run by ``make signoff-eco SIGNOFF_ARGS=--record`` on that database in the same
checkout, with the ECO stages of commit fe5fe47. The checkout was then brought
to commit 1eb6cac, which changes only documents, run records and the path
writer, and both configurations were run with ``--release`` (run record "r17:
whole make signoff with the 0.3 ns output hold margin").

.. list-table::
   :header-rows: 1

   * - Result
     - Frozen database (r17, 4dbeccd)
     - ECO database (r17, ECO stages of fe5fe47)
   * - sign-off
     - ``SIGNOFF PASS rfe``, 28 checks
     - ``SIGNOFF PASS rfe_eco``, 29 checks
   * - ``signoff run --release`` at 1eb6cac
     - ``SIGNOFF PASS rfe``, 29 checks
     - ``SIGNOFF PASS rfe_eco``, 30 checks
   * - own checks
     - every own check passed
     - every ECO check passed
   * - setup at slow, hold at fast
     - +0.568 ns, +0.043 ns
     - +0.609 ns, +0.055 ns
   * - insertion and register skew at slow
     - 2.806 ns, 0.323 ns
     - 2.899 ns, 0.352 ns
   * - port registers at slow
     - 2.609 to 2.747 ns
     - 2.690 to 2.837 ns
   * - SRAM leads at slow
     - 1.127 to 1.290 ns
     - 1.066 to 1.260 ns
   * - hold buffers
     - 108, 0.26% of cell area
     - 0.313% of cell area
   * - banned instances of the late kit
     - 12,263
     - 0
   * - power on the sustained workload
     - 51.42 mW
     - 52.52 mW

``make views views-check pin-order-check`` passed for both databases, and
``.ci/run`` passed on a clean checkout of 1eb6cac in about 8 minutes.

The power figures were read after the release, with ``signoff run --only
power`` on r17's databases and the workload run that the limits name since
(run record "r19: clock tree sized for its load, judged at the tree step").
Both are over the 42 mW goal, which applies from release 1.1.

.. list-table::
   :header-rows: 1

   * - Database
     - Clock network
     - Sequential
     - SRAM
     - Combinational
     - Total
   * - frozen (r17, 4dbeccd)
     - 21.37 mW
     - 16.05 mW
     - 10.83 mW
     - 3.16 mW
     - 51.42 mW
   * - ECO (r17, fe5fe47)
     - 21.83 mW
     - 16.23 mW
     - 10.83 mW
     - 3.62 mW
     - 52.52 mW

Four ECO runs came before the closing one, and each led to a change in the
swap or routing stage (chapter Late kit update and ECO, section On the frozen
database):

.. list-table::
   :header-rows: 1

   * - Run record
     - Outcome
     - Change that followed
   * - "r13: late-kit ECO on the frozen database of run r12"
     - one write-data net at 310.4 fF against 300 fF after rerouting
     - the swap stage buffers data drivers above 85% of their limit
   * - "r14: ECO with drivers held below 85% of their capacitance limit
       (failed)"
     - the same rule on the clock trunks broke the tree (4.4 ns of insertion)
     - the rule leaves the clock tree, the clock gates and the strong buffers
       and inverters alone
   * - "r15: ECO with data drivers held below 85% of their capacitance limit"
     - one mask SRAM output at 65.4 fF after the router rerouted it
     - SRAM outputs above 60% of 64 fF are buffered, and the routing stage
       repairs on its extracted wires
   * - "r16: whole make signoff with the output hold margin and the higher
       SRAM lead aim"
     - SRAM leads up to 1.318 ns after the ECO's routing
     - the routing round restores the SRAM lead

Release 1.1 (power recovery)
----------------------------

Release 1.1 brings the power on the sustained workload under the 42 mW goal,
which applies from this release on. The RTL gains four clock gates, on
register groups that it already loaded under an enable. The clock tree is
sized for its load, with ``sg13g2_buf_4`` leaves of up to eight clock pins,
``sg13g2_buf_8`` branch levels, no dummy loads, and ``sg13g2_buf_16`` only at
the root, the trunks and the taps (chapter Clocks and modes, section Clock
tree). Release 1.0 used ``sg13g2_buf_16`` at every level and 301 dummy loads.
The changes to the tree step and the routed repair that closed the sized tree are
these (chapter Flow, floorplan and constraints, sections Clock tree and
Routing and repair):

- the SRAM lead aim is 1.17 ns on the placement estimate;
- a clock gate whose registers lie on both sides of a bank feeds a tap in
  each region that holds them;
- a trunk stage that feeds more than four trunks gets a second
  ``sg13g2_buf_16`` for the lower half of its loads;
- port registers under 2.75 ns on the estimate, and registers more than
  0.48 ns before the latest, get a trim stage;
- the root stage nearest the trunks drives them in groups of eight at most,
  and the nets of the inserted stages are marked as clock nets;
- the routed repair reads the SRAM leads on its extracted wires and makes
  the lead edit that the ECO's routing round makes, chosen by margin in both;
- the routed repair keeps 0.05 ns of hold margin, and its second round
  buffers every net within 3% of its limit.

``make eco-checks`` also times the ports against the neighbours
(``eco-ports``), so that no ECO figure is taken by hand.

Release 1.1 is commit bc919c3. Its flow, RTL and constraints are those of
commit 17588d0, and it holds the ``runs/signoff.csv`` of run r29, a ``make
signoff SIGNOFF_ARGS=--record`` of 17588d0 from a clean checkout that built
both databases and ran their sign-off. In a checkout of bc919c3 holding r29's
databases, both configurations were run with ``--release``. ``make views
views-check pin-order-check`` passed for both databases in r29's checkout of
17588d0, and bc919c3 changes no script. The runs that led to the release are
recorded in run records "r19: clock tree sized for its load, judged at the
tree step", "r20: first whole run of release 1.1's tree", "r21 to r23: the
sized tree through sign-off" and "t7 to r29: pair 1's tree by region, the
routed lead round and release 1.1".

.. list-table::
   :header-rows: 1

   * - Result
     - Frozen database (r29, 17588d0)
     - ECO database (r29, 17588d0)
   * - sign-off
     - ``SIGNOFF PASS rfe``, 28 checks
     - ``SIGNOFF PASS rfe_eco``, 29 checks
   * - ``signoff run --release`` at bc919c3
     - ``SIGNOFF PASS rfe``, 29 checks
     - ``SIGNOFF PASS rfe_eco``, 30 checks
   * - own checks
     - every own check passed
     - every ECO check passed but ``eco-clock``
   * - setup at slow, hold at fast
     - +0.378 ns, +0.014 ns
     - +0.606 ns, +0.007 ns
   * - insertion and register skew at slow
     - 2.819 ns, 0.457 ns
     - 2.856 ns, 0.447 ns
   * - port registers at slow
     - 2.658 to 2.819 ns
     - 2.704 to 2.856 ns
   * - SRAM leads at slow
     - 1.072 to 1.263 ns
     - 1.057 to 1.248 ns
   * - clock-pin slew at typical
     - 111.6 ps
     - 136.3 ps, over the 120 ps margin aim (listed)
   * - hold buffers
     - 272, 0.70% of cell area
     - 0.64% of cell area
   * - banned instances of the late kit
     - 12,068
     - 0
   * - power on the sustained workload
     - 38.94 mW
     - 39.87 mW

.. list-table::
   :header-rows: 1

   * - Database
     - Clock network
     - Sequential
     - SRAM
     - Combinational
     - Total
   * - release 1.0 frozen (r17, 4dbeccd)
     - 21.37 mW
     - 16.05 mW
     - 10.83 mW
     - 3.16 mW
     - 51.42 mW
   * - frozen (r23, 0ecf06f with the routed repair of 7a077d1)
     - 10.11 mW
     - 14.51 mW
     - 10.83 mW
     - 3.08 mW
     - 38.53 mW
   * - ECO (r23, ECO stages of 95a1a15)
     - 10.48 mW
     - 14.66 mW
     - 10.83 mW
     - 3.51 mW
     - 39.48 mW
   * - frozen (r29, 17588d0)
     - 10.52 mW
     - 14.50 mW
     - 10.83 mW
     - 3.08 mW
     - 38.94 mW
   * - ECO (r29, 17588d0)
     - 10.87 mW
     - 14.66 mW
     - 10.83 mW
     - 3.50 mW
     - 39.87 mW

The clock network fell by more than half with the sized tree, and the
sequential power by 1.5 mW with the four new clock gates, whose 338 flops
drew 1.55 mW ungated in r17 (``make gating-figures``). r29's clock network is
0.41 mW above r23's, because its tree has 1,556 cells against 1,417, most of
them the ``sg13g2_buf_4`` trims of port and early registers.

Listed miss
~~~~~~~~~~~

Release 1.1 lists one miss, ``eco-clock``, which stands in its
``signoff/pending``, so its ECO database is not signed off in full. The clock-pin slew at the typical corner
is 136.3 ps at ``u_band.g_pair[1].write_data[40]$_DFF_P_/CLK`` on the ECO
database. That is inside the specification's 150 ps, but not inside the
120 ps that the 0.03 ns margin of the own clock figures asks. The frozen
database reads 111.6 ps there. An ``sg13g2_buf_4`` launch trim drove
registers on both sides of bank 1, and the ECO's rerouting gave its net 83%
more wire. Sign-off's clocks check read the same pin at 136.29 ps and passed.

Two changes before r29 had aimed at the typical clock-pin slew, pair 1's tree
by region (0e9c149, after r23 read 0.185 ns at one of pair 1's registers) and
the second hub stage (b691709, after r24 read 0.129 ns at a trunk head on the
hub net). Three changes after r29 aimed at the ECO's slew, and none has yet
given a build with every margin kept. They are described below.

Known weaknesses
~~~~~~~~~~~~~~~~

- Sign-off's hold slack at the fast corner is thin on the ECO databases:
  +0.007 ns in release 1.1, +0.0004 ns in r32 and +0.001 ns in r33. r31's
  ECO failed by 0.008 ns on one input-port scan path (``scan_in[1]`` to
  ``u_cmd_in.spare_word[91]``).
- The tree is built on the placement estimate, and extraction differs by
  branch. It read the drain's video registers, behind five trunk stages,
  0.11 ns earlier than the estimate (r23), and a trunk that the router took
  round a detour made every branch below the hub about 0.04 ns later (r24).
  The port trim floor of 2.75 ns, the early-register trim and the routed
  repair's lead round absorb these. r29's figures keep their margins, the
  closest being the earliest port register at 2.658 ns, 0.028 ns above the
  margin.
- The routed repair's own timing read the hold of the ``cmd_ready`` output
  at the fast corner at -0.010 ns in r29, which its hold repair does not
  mend, while sign-off read every output's hold at the fast corner at
  +0.162 ns or more. Where the two differ for this output was not looked
  into.
- The mutant draw of ``--seed 3`` fails its 85% bar on the 1.1 RTL (25 of
  30), because two equivalence proofs in code that the clock gates did not
  change now run out of time (chapter Verification, section Mutants). The
  default draw passes.
- One mutant survives that no bench can see in sign-off's flat mutant
  netlists, ``take`` inverted in the enable of the bridge's ``addr_q``. The
  bench's bound assertion catches it on the RTL.
- The spine units (issue, ROP, drain) sit in the north band rather than
  between the columns, because the placer's region support diverged on this
  block (run record "r08: closure trials on the floorplan, grid, clock
  estimate and routed repair").
- The register bridge needs ``clk_core`` faster than twice ``clk_reg`` for
  its reset rules (chapter Interface, section Resets). This holds in
  functional operation only.
- The largest ungated group loaded under an enable is the issue stage's
  candidate register (212 flops, 0.97 mW in r20). Its enable is on in most
  cycles, so a gate would save little as the RTL is written, and it was left
  alone.

Changes since release 1.1
-------------------------

Three changes followed release 1.1, each aimed at the ECO database's
clock-pin slew at the typical corner (run record "r30 to r32: the ECO's
clock-pin slew and release 1.1", chapter Late kit update and ECO):

- trim clusters (commits 7ce92b6 and ca216ad) and the SRAM hub's second stage
  (d3bf5b2) at the tree step;
- ECO clock drivers resized by their typical slew (98dcf64);
- a lead round that may take a delay stage together with a new drive
  (4ebc230).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Frozen database
     - ECO database
   * - r30
     - ca216ad
     - ``SIGNOFF PASS rfe``, typical clock-pin slew 0.121 ns at the SRAM
       branch's hub (margin missed)
     - ``SIGNOFF PASS rfe_eco``, typical clock-pin slew 0.140 ns on channel
       0's leaf (margin missed)
   * - r31
     - d3bf5b2
     - ``SIGNOFF PASS rfe``, pair 0's lead 1.024 ns (margin missed)
     - ``SIGNOFF FAIL rfe_eco`` on one hold path (-0.008 ns at fast),
       typical clock-pin slew 0.142 ns
   * - r32
     - 98dcf64
     - ``SIGNOFF PASS rfe``, pair 0's lead 1.025 ns (margin missed)
     - ``SIGNOFF PASS rfe_eco``, every ECO check passed, typical clock-pin
       slew 0.118 ns, hold +0.0004 ns
   * - r33
     - 4ebc230
     - ``SIGNOFF PASS rfe``, every own check passed (pair 0's lead 1.034 to
       1.236 ns)
     - ``SIGNOFF PASS rfe_eco`` (39.92 mW, hold +0.001 ns), ``eco-clock``
       misses pair 0's lead at 1.024 ns, typical clock-pin slew 0.116 ns

In r33 the frozen routing needed only a single lead edit, so the combined
edit was weighed but not taken. r33's ECO routing round found channel 0's
leaf at 0.1499 ns and resized its driver, but it had already chosen pair 0's
lead edit on the timing from before, and the stronger leaf then clocked some
of pair 0's launch registers earlier. The round should make its resizes
before its lead choice. Neither r32 nor r33 has had the release checks.

Release 1.2 (in preparation)
----------------------------

Release 1.2 is to close release 1.1's listed margin, makes the flow's hold agree
with sign-off's, makes two runs of one commit give the same databases, and
takes 6.1% off the standard-cell area by sharing tie cells (run record "r34
to r37: hold that agrees with sign-off, shared ties and repeatable runs").

- Placement shares each tie cell among up to eight loads in 40 um tiles
  (commit 9da5387). The ties fell from 6,426 to 1,310 and the standard-cell
  area from 638,926 to 599,979 um² on the frozen database.
- The tree step sorts the port registers by name, so that every run names
  its trim buffers alike (9da5387). Runs r31 and r32 had differed from the
  tree step on, because the order came from the pins' addresses.
- The routed repair picks the port budgets' reference register again on its
  extracted wires, as sign-off picks it, and the ECO reads its constraints
  after its wires (ed1c07e). The tree step's pick had read the input ports'
  hold 0.034 ns better than sign-off on r33, and the ECO's 0.030 ns better.
- The ECO's routing round resizes clock drivers first, then chooses the SRAM
  lead edits on the new arrivals, then repairs hold at the fast corner on
  extracted wires of both corners (ed1c07e). Release 1.1's ``eco-clock``
  row left ``signoff/pending``.
- The routed repair buffers the heavy nets of setup paths short of the
  margin (28d629e), because run r34's routing coupled one such net to a
  neighbour and left setup at -0.104 ns.

Runs r36 and r37 were each a ``make signoff SIGNOFF_ARGS=--record`` of
28d629e from a clean checkout, run side by side, and gave byte-identical
frozen databases and the same sign-off figures. Both gave ``SIGNOFF PASS``
for both databases, and every own check passed on the frozen database, with
setup +0.629 ns, hold at fast +0.043 ns, 38.65 mW and 599,979 um² of
standard cells. The ECO database passed sign-off with hold at fast +0.051 ns,
39.56 mW and 624,360 um² (5.9% under release 1.1's 663,664 um²), but two of
its own checks missed: six banned delay cells from the routing round's new
hold repair (``eco-banned``), and a typical clock-pin slew of 0.123 ns on a
root delay stage's net against the 0.120 ns aim (``eco-clock``). Release 1.2
is therefore not made, although ``signoff run --release`` passed on both
databases (29 and 30 checks, in a checkout of 5e1e3b7 holding r36's
databases) and the view and pin-order checks passed on both. The round now
reads the banned-cell list; that commit has had no full run.

Since r36 the RTL changed in two places (commit d9ae200), so both databases
were laid out again (run records "r38 to r43: register bridge reset and
buffer ownership repair" and "r44 and r45: locked reset sweep, port setup,
gated chains and SRAM leads"):

- The register bridge takes both edges of ``rst_core_n`` through a two-flop
  synchronizer on its own reset, and withdraws a request that opened after
  the reset was first sampled. The Interface (Resets) gives the outcome of a
  request near a core reset by ``clk_reg`` edge, and the testbench's reset
  sweep judges it so (648bef2).
- The band state and both buffers' ownership change at one ``clk_core``
  edge, so ``STATUS`` never shows an open band's buffer free.
- ``rst_core_n`` has a zero input delay on ``clk_reg``, so that its path
  into the new synchronizer falls under the reset bound (d468f86).
- The tree step gives registers across an SRAM from their leaf driver a leaf
  of their own on their side (f179028), the routed repair gives a driver
  still over its limit the next drive (6e32283), and the ECO routing round
  splits a clock driver that has no stronger size (6db91a7).
- The flow's own mode times input setup against the neighbours' later
  launch (ab12330), the tree step feeds a gated branch's registers between
  two pairs along the gap and keeps its stages out of the macros' keepouts
  (6c8ec16), and the SRAM lead edit serves either end of the window
  (fd68a9f).

Runs r44 and r45 (fd68a9f) gave ``SIGNOFF PASS rfe`` with every own check
passed, setup +0.174 ns, hold at fast +0.007 ns, 39.01 mW and 599,775 um²,
and ``SIGNOFF PASS rfe_eco`` with every ECO check passed, no banned cell,
setup +0.619 ns, hold at fast +0.042 ns, 40.01 mW and 624,437 um² (run
record "r44 and r45"). In a checkout of d63b73a holding these databases,
``signoff run --release`` passed on both (29 and 30 checks), and the view
and pin-order checks passed on both. Release 1.2 is not made.
