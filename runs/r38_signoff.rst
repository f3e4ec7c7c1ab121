r38 to r43: register bridge reset and buffer ownership repair
=============================================================

The RTL changed in two places (commit d9ae200). The register side now takes
``rst_core_n`` as data through a two-flop synchronizer on its own reset, and
withdraws a request that opened after the reset was first sampled. Before,
``core_alive`` fell with the pin itself and reached the D inputs of
``request_level``, ``ack_q`` and ``rdata_q`` through logic, so that a reset
near a ``clk_reg`` edge could be taken at that edge by some of them and not
by others. The drain now takes ``open_band`` and ``close_band`` with their
buffer in the cycle they are decoded, so that the band state and both
buffers' ownership change at one ``clk_core`` edge. Before, ``STATUS`` showed
for one cycle an open band's buffer free (0x34 after ``BAND_START``) and a
buffer owned by nobody (0x20 after ``BAND_END``). The testbench files came
from the lock with a test for each fault.

Each run was ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout
with an empty HOME, four threads to the tree and eight after.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Outcome
   * - r38
     - d9ae200
     - the RTL repair
     - stopped at the placement check
   * - r39
     - d468f86, ECO stages of 6db91a7
     - zero input delay on ``rst_core_n``; ECO round splits a clock driver
       that has no stronger size
     - frozen database fails sign-off's clock slew at typical (0.173 ns)
   * - r40
     - f179028
     - tree step keeps leaves on their side of the SRAMs
     - frozen database fails sign-off's electrical check (SRAM data input
       slew 0.623 ns)
   * - r41
     - 18fed1b
     - ECO of r40's frozen database
     - ``SIGNOFF OPEN rfe_eco``
   * - r42, r43
     - 6e32283
     - routed repair's round 4; r43 is the ECO of r42
     - see section Results

Bench on the RTL
----------------

Every bench run passes on the RTL except ``+test=reset_sweep +seed=9``. The
``regs`` run, with its ``STATUS`` sweep across ``BAND_START`` and
``BAND_END``, passes, and the extra bench's new assertion that ``start`` and
``abandon`` change only at ``clk_reg`` edges does not fire. The reset sweep
prints::

    note: accesses at rst_core_n: 14 completed before it, 16 ended by it with read data 0, 10 taken after it
    BENCH FAIL 95051.1 ns, core cycle 10951: access open at rst_core_n (offset 10) was acknowledged only after the release
    BENCH FAIL 140201.1 ns, core cycle 16152: access open at rst_core_n (offset 15) returned 52464531, expected 0
    BENCH FAIL: 11 errors

No write is lost, repeated or replayed. Five accesses open at the reset
(offsets 10 to 14) get ``reg_ack`` at E + 2, the second edge after the one
at which the synchronizer first samples the reset, which is always more than
100 ns after the assertion. Six reads (odd offsets 15 to 25) get ``reg_ack``
at E or E + 1 with the register's value. The bench judges by the moment of
assertion and wants both before the release with read data 0. No design that
takes the reset through a synchronizer can give that, because ``reg_ack`` at
an edge cannot depend on a reset asserted just before it. The Interface
(Resets) now states the outcome by ``clk_reg`` edge, and the sweep stands in
``signoff/pending`` together with what it blocks: coverage and mutants are
not measured while a run fails, and gate simulation fails the same run on
both netlists.

To see what the bench still catches, coverage and mutants were run once in a
scratch copy with the reset sweep taken out of both run lists (not a
sign-off check): lines 99.4% and branches 99.2% by the design's own bench,
mutants 93.3% of all and 95.0% of control logic. The survivors were
``u_reg_reset_sync.stage1`` stuck at 1, which only the reset sweep's
release timing shows, and the known ``take`` inversion on the bridge's
``addr_q``.

r38: unconstrained synchronizer input
-------------------------------------

r38 stopped at the flow's own placement check::

    Warning: There is 1 unconstrained endpoint.
      u_core_alive_sync.stage1$_DFF_PN0_/D
    Error: detail_place.tcl, 42 place: 1 unconstrained endpoints

``rst_core_n`` had no input delay, because it was only a reset before, and
``set_max_delay -from`` binds only a path that has a start. The constraints
now give it a zero input delay on ``clk_reg``, so that the reset bound of
8.68 ns applies (0.15 ns used). ``check_setup`` is clean in the flow, func
and shift modes on r38's placed database, and sign-off's crossings check on
that database passes with ``rst_core_n`` reaching only
``u_core_alive_sync.stage1`` in ``clk_reg`` and the core's reset
synchronizer.

r39: a leaf routed round an SRAM
--------------------------------

r39's frozen database passed every sign-off check but the clocks check
(SIGNOFF FAIL, the rest open as listed)::

    fail slew/func/typ_1p20V_25C: 173.29 ps (at most 150), u_band.g_bank[0].write$_DFF_P_/CLK; 3 of 4982 pins over

The own clock script read the same 0.173 ns. Three registers of pair 0
(``g_bank[0].write``, ``address[1]`` and ``address[3]``) were placed in the
17 um gap between banks 1 and 2, while their leaf driver
``clkbuf_1_0__f_clk_core_channel0`` (sg13g2_buf_8) stood in the channel
between banks 0 and 1. Bank 1 is 785 um wide and blocks Metal1 to Metal4, so
the leaf was routed round it, with 184 fF of wire against 98 fF on the
placement estimate. The driver's own slew was 0.096 ns. No other net of a
buffer in the clock tree read over 0.11 ns at typical on r39's extraction.

The tree step now ends by finding registers that lie on the far side of an
SRAM from their leaf driver (``flow/cts_macro_leaves.tcl``). Each such group
gets a new leaf buffer at its centre, fed from the input net of the nearest
leaf driver on its side whose parent has room under the fanout limit, so
that the new leaf arrives with its neighbours. On r39's tree database it
moved those three registers and nothing else, to a copy of pair 0's launch
delay stage 285 um away, which already clocks two other address registers
of the pair.

r39's ECO ran on that frozen database. Its routing round found the same
leaf at 0.173 ns and resized its driver to sg13g2_buf_16, and split root
delay stage ``clock_root_delay19967`` (0.1215 ns, an sg13g2_buf_16) by
giving three of its six loads to a twin.

r40: electrical and the own clock and port checks
-------------------------------------------------

r40's tree step moved the three registers as on r39's database::

    cts_macro_leaves: 3 registers of clknet_1_0__leaf_clk_core_channel0 lie across a macro from its driver, given to clock_launch_delay20061_across beside clock_launch_delay20061 (281.5 um)

Sign-off's clocks check then passed, with the worst register clock pin at
99.6 ps at typical, and the frozen database failed one other check::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_band.g_bank[6].u_sram.u_macro/A_DIN[26] 0.6231 ns (at most 0.5952), u_band.g_bank[7].u_sram.u_macro/A_DIN[26] 0.6231 ns (at most 0.5952)

The net is driven by ``u_band.g_pair[3].write_data[26]``, an
``sg13g2_sdfrbpq_1``, with 63 fF of wire. The routed repair's own report
showed the same two pins over after round 2 and after round 3, whose
``repair_design`` left the register as it was. The routed repair now has a
round 4 in which a driver still over its limit takes the next drive of its
own cell (commit 6e32283). The late kit bans that register's cell, so the
ECO's swap stage gives it the next drive anyway, and r41's ECO routing round
found no net over its limit.

Two own checks missed on r40's frozen database, both inside sign-off's
limits:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Aim
     - Cause
   * - clock-figures
     - 0.139 ns clock slew at ``clock_gate9_channel2_3/A``, typical
     - 0.120 ns (0.150 ns less the margin)
     - the net of the stage before it, ``clock_gate9_channel2_2``
       (``sg13g2_buf_16``, one load), runs from channel 2 at y = 263 um to
       the gap between banks 5 and 6 at y = 474 um, round bank 5, with
       182 fF of wire; legalization put the third stage of the gated
       branch's chain on the far side of the macro from its second
   * - port-timing
     - video output setup -0.005 ns at slow against the neighbours' 3.0 ns
       tree
     - 0 ns
     - not traced; r39 read +0.029 ns, and its latest port register
       2.795 ns against r40's 2.803 ns

Neither has a fix in the flow yet. For the first, the tree step's chain
stages would have to stay on their side of a macro through legalization, as
the new leaf step does for registers.

The ECO of r40's frozen database ran as r41, ``make signoff-eco
SIGNOFF_ARGS=--record`` in a checkout of 18fed1b holding a copy of r40's
build folder, side by side with r40's frozen sign-off to save time; r40's
own ECO step was stopped.

Results
-------

Run r42 is the frozen flow of commit 6e32283. Its checkout held a copy of
r40's build folder, with every committed file dated before it except
``flow/route_repair.tcl``, so that ``make signoff SIGNOFF_ARGS=--record``
began at the routed stage; the stages before it have the same inputs as
r40's. Round 4 resized the register::

    route_repair: round4 u_band.g_pair\[3\].write_data\[26\]$_DFF_P_ resized from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2

and sign-off read ``SIGNOFF OPEN rfe``, the reset sweep's rows open and
every other check passing. Its ECO ran as r43 (``make signoff-eco
SIGNOFF_ARGS=--record`` of 6e32283 on a copy of r42's build folder) and read
``SIGNOFF OPEN rfe_eco``. The ECO's swap stage gives every banned register
the next drive, so r41's and r43's ECO databases have the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - r39 frozen
     - r42 frozen
     - r43 ECO
   * - sign-off
     - FAIL (clocks)
     - OPEN (reset sweep)
     - OPEN (reset sweep)
   * - setup at slow, func
     - +0.366 ns
     - +0.324 ns
     - +0.448 ns
   * - hold at fast
     - +0.049 ns
     - +0.046 ns
     - +0.047 ns
   * - typical clock slew, register pins (sign-off)
     - 173.3 ps
     - 99.6 ps
     - 103.0 ps
   * - typical clock slew, every tree pin (own)
     - 0.173 ns
     - 0.139 ns
     - 0.126 ns
   * - worst SRAM input slew at slow
     - within the limit
     - 0.5895 of 0.5952 ns
     - 0.481 ns
   * - register skew at slow
     - 0.517 ns
     - 0.516 ns
     - 0.478 ns
   * - power, typical
     - 38.61 mW
     - 38.59 mW
     - 39.54 mW
   * - standard-cell area
     - 598,462 um²
     - 598,356 um²
     - 622,539 um²
   * - banned cells of the late kit
     -
     -
     - 0

Not run: ``signoff run --release`` (nothing may be open at a release), the
hand-off views and the pin-order check on these databases.
