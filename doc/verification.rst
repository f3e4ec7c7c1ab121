Verification
============

The block is verified at its ports by one self-checking testbench, ``rfe_tb``,
written from the chapter Interface and the specification without reference to
the RTL's internals. A second build of the same testbench adds assertions bound
inside the design (section Bound assertions). It instantiates ``rfe`` once, as ``dut``, with its default
parameters, and it runs in Verilator (``--binary --timing``) once for each run
in the table below. A run passes when its last line is ``BENCH PASS``. Every
mismatch prints a line that starts with ``BENCH FAIL`` and gives the time, the
``clk_core`` cycle and, for video, the band, line and word.

Expected results come from two places. Most runs read the cases that the
reference model's generator writes (one file each of command words, video words
and register values per case, described in the chapter Reference model and test cases). The
register, reset and workload runs build their own traffic and keep a small
pixel model of the pixel rule (brush, tile, mask, ROP3 and clipping) beside it.
The bench reads files and writes none.

Testbench
---------

``clk_core`` runs at the period that ``+period_ns`` gives (8.68 ns) and
``clk_reg`` at 50 ns, with a phase offset drawn from the seed. Inputs are driven
at the falling edge of their own clock, so the block samples them half a cycle
later with no race, and every random choice comes from a seeded generator of its
own for each process. A run is therefore repeatable for a given ``+seed``.

.. list-table::
   :header-rows: 1

   * - Part
     - Function
   * - command source
     - Sends the case's words in order on the command link with random gaps
       (``+gap_pct``, ``+gap_max``, and now and then a gap of 50 to 400
       cycles), and random data while ``cmd_valid`` is low. It logs the
       ``clk_core`` cycle at which each word moves.
   * - video sink
     - Drives ``vid_ready`` at random (``+ready_pct``), with stalls of up to
       ``+stall_max`` cycles started at ``+stall_permille`` per cycle, and
       compares every word and ``vid_last`` with the expected stream.
   * - register master
     - Makes four-phase accesses on ``clk_reg`` after a random idle time, and
       checks the data of every read. In one access of four it keeps
       ``reg_req`` high for one to three more cycles after ``reg_ack`` and
       checks that ``reg_ack`` and ``reg_rdata`` hold meanwhile. A poller reads
       ``ID``, ``ERROR_INFO`` and the three counters during case traffic and
       checks that each count only grows and never passes its final value.
   * - clear monitor
     - After every release of ``rst_core_n``, checks that ``cmd_ready`` first
       rises at the 515th to 528th ``clk_core`` edge and that ``vid_valid``
       stays low meanwhile. The earliest edge is two synchronizer edges, the
       512-cycle clear pass and the ``cmd_ready`` register.
   * - port checker
     - Assertions on the top ports only, listed below.
   * - watchdog
     - Ends the run with ``BENCH FAIL`` after ``+watchdog_us`` (10 ms of
       simulated time by default). Each wait also fails on its own after
       200,000 cycles without progress on the link it waits for.

Before the first judged reset, the bench gives both resets one unjudged 100 ns
pulse and runs four ``clk_reg`` cycles. From a random start state an internal
reset net can start low, and a flop whose asynchronous reset is modelled on the
falling edge then keeps its random value, so the pulse gives every internal
reset net the falling edge that a real cell would not need. The port checker is
armed only after it.

Port checks
~~~~~~~~~~~

The assertions sample half a nanosecond after each falling edge of their clock,
where every port is settled and holds what the next rising edge sees.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - ``a_vid_valid_hold``, ``a_vid_data_stable``
     - ``vid_valid``, ``vid_data`` and ``vid_last`` hold until the word moves.
   * - ``a_cmd_valid_hold``
     - The bench's own command source keeps the same rule.
   * - ``a_ack_after_req``, ``a_ack_falls_after_req``
     - ``reg_ack`` rises only on a request and falls only after ``reg_req`` is
       low, so no phantom access is acknowledged.
   * - ``a_rdata_stable``, ``a_write_rdata_zero``
     - ``reg_rdata`` holds while ``reg_ack`` is high and is 0 for a write.
   * - ``a_req_hold``, ``a_req_after_ack_low``
     - The bench's own register master keeps the handshake.
   * - outputs in reset
     - ``cmd_ready`` and ``vid_valid`` are low at every ``clk_core`` edge of
       ``rst_core_n`` and 0.5 ns after it falls. ``reg_ack`` and ``reg_irq``
       are likewise low during ``rst_reg_n``.
   * - output timing
     - Each output changes only at a rising edge of its own clock or at a
       reset edge. Verilator has two states, so this stands in for the
       four-state check that no output is unknown after reset.

Bound assertions
~~~~~~~~~~~~~~~~

Two rules of the design cannot be seen at the ports, so they are stated as
assertions bound to the design's own modules. The bind statements are in
``tb/rfe_binds.sv`` and the checkers in ``tb/rfe_gate_checker.sv`` and
``tb/rfe_bridge_checker.sv``. The testbench of the design description stays at
the ports, because sign-off's design check rejects a bench that reaches inside
the design, and because the same bench runs on the netlists, where the RTL's
modules and names do not exist. The bound assertions are therefore built as a
second bench of the same ``rfe_tb``, the extra bench of the sign-off
configuration, which repeats the bench's twelve plusargs. Sign-off counts that
bench for coverage and mutants, its bench check runs only the first bench, and
at a release the extra bench does not count.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Bound to
     - Rule
   * - ``a_gated_clk_enable``
     - every ``sg13g2_slgcp_1``, that is the cell of each ``rfe_clock_gate``
     - With ``test_mode`` low, the gated clock rises only when the gate's
       enable or ``scan_en`` was high before the edge. ``scan_en`` is taken
       from the bench's port drive and not from the cell's test pin, so a test
       pin held high is caught as well.
   * - ``a_payload_load_on_take``
     - ``rfe_reg_bridge``
     - ``write_q``, ``addr_q`` and ``wdata_q`` change only at a ``clk_core``
       edge where ``take`` is high.
   * - ``a_rdata_load_on_read``
     - ``rfe_reg_bridge``
     - ``rdata_hold`` changes only at a ``clk_core`` edge where ``read_done``
       is high.
   * - ``a_hold_load_on_start``
     - ``rfe_reg_bridge``
     - ``hold_write``, ``hold_addr`` and ``hold_wdata`` change only at a
       ``clk_reg`` edge where ``start`` is high.

Each assertion samples at its own clock, prints a ``BENCH FAIL`` line and
raises ``$error``. Like the port checks, they are armed only after the
unjudged reset pulse.

A bind attaches only where its target module is instantiated. In the RTL run
both targets are present. The mutant check of sign-off simulates each mutant
as a flat netlist from Yosys in which only the kit cells and SRAM macros keep
their instances, so there the clock gate assertion is bound to each
``sg13g2_slgcp_1`` and the bridge assertions find no ``rfe_reg_bridge``. The
netlists of gate simulation are flattened to logic, so no bind target is left
in them in any case.

Runs
----

Every run resets before each case, with ``rst_core_n`` alone or with both
resets, so each case also checks that the first bands after a reset are blank.
The plusargs are those of the bench section of the design description, and
``+period_ns=8.68`` is added last.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Run
     - Covers
     - Findings
   * - ``+test=cases`` with smoke, commands, rop_all and random_mix,
       occasional stalls of up to 2,000 cycles
     - Every command, every ROP3 code on all eight inputs, reserved bits set
       at random, random mixed traffic.
     -
   * - ``+test=cases`` with brush_phase, tile_widths, mask_widths and
       width_masks
     - Brush phases, tile and mask widths 1, 7, 24, 48, 60 and 64 at several
       origins, row wrap inside a band. Every tile and mask width from 1 to 64
       once, with a row whose bits are set only at and above the width and a
       row of all ones, so a row bit that the width should hide, or one that it
       hides wrongly, shows in the band.
     - R1
   * - ``+test=cases`` with load_order, sloped and empty, occasional stalls
     - Every load command between trapezoids that use the old state, sloped
       edges, zero-height trapezoids and trapezoids clipped away above, below
       and beside the band.
     - R2, R4
   * - ``+test=cases`` with extreme, overlap and workload, no gaps and
       ``vid_ready`` always high
     - Extreme slopes, heights and positions, band lines near 65,535,
       overlapping spans and back-to-back trapezoids on one word inside the
       interlock window, long spans at full rate.
     - R6
   * - ``+test=cases`` with the eight framing and command error cases
     - Orphan ``TRAP_EDGES``, lost second words (before a trapezoid, before
       ``BAND_END``, and before a whole trapezoid that is followed at once by
       ``BAND_END``), reserved opcodes, a trapezoid with no band, band
       sequence errors, bad geometries, with ``ERROR_INFO`` and
       ``IRQ_STATUS``.
     - R7
   * - ``+test=cases`` with handoff and random_mix, stalls of up to 6,000
       cycles at 2 per 1,000 cycles
     - Buffer handoff under long formatter back-pressure: rendering into the
       other buffer goes on and a third ``BAND_START`` waits.
     -
   * - ``+test=cases`` with tile_widths, mask_widths and sloped, no gaps and
       ``vid_ready`` always high
     - The aligners at full rate, with a tile or mask row read at the start of
       every span.
     - R1
   * - ``+test=regs``
     - Reset values, ``STATUS`` during the clear pass and in each buffer state,
       unmapped and misaligned addresses, writes to read-only registers,
       120 random accesses against a shadow, ``HOLD_CMD`` and ``HOLD_VID``
       (also toggled during a drain, and set while a word waits for
       ``vid_ready``: that word still moves and no other follows until
       ``HOLD_VID`` is cleared), ``BAND_DONE`` and ``CMD_ERROR`` with
       RW1C and ``reg_irq`` within four ``clk_reg`` cycles, every error cause
       with its opcode and count, and the count saturating at 65,535.
     - R2, R7
   * - ``+test=resets`` from a random start state (Verilator's random reset)
     - Blank bands after the first reset. ``rst_core_n`` alone and both resets
       in mid-traffic (random commands filling the banks), each followed by
       blank bands, reset counters and an access in the first ``clk_reg``
       cycle after the release. ``rst_reg_n`` alone four times during a
       compared case, then an access in its first cycle. A core reset between
       the two words of a trapezoid, with the following ``TRAP_EDGES``
       dropped as cause 1.
     - R5, R7
   * - ``+test=resets`` with load_order, second seed
     - The same resets from another random traffic state, with
       ``rst_reg_n`` pulses during the load-order case.
     - R2, R5
   * - ``+test=reset_sweep``
     - Each reset (core, register, both) asserted in every ``clk_core`` cycle
       of a register transfer, at 100 ns, with the outcomes below. A request
       held from the release of ``rst_reg_n``, and ``reg_irq`` after
       ``rst_reg_n`` alone and after both resets.
     - R5
   * - ``+test=workload``
     - Sustained long spans with the drain idle and with the drain active,
       tile and mask in use, and the two throughput figures.
     - R3

In the reset sweep, an access counts as open once ``reg_req`` has been high
at two ``clk_reg`` rising edges (the bridge registers the request, then
raises its request level). For ``rst_core_n`` alone the bench judges the
access by ``clk_reg`` edge, as the Interface (Resets) gives its outcome:
E is the first ``clk_reg`` edge after the assertion, or either of two edges
where the assertion falls on an edge (within 10 ps of it).

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
   * - ``reg_ack`` rose before ``rst_core_n`` fell, or at E or E + 1
     - the access completed, and a read returns the register's value (a
       write is then lost with the registers)
   * - open before E, no ``reg_ack`` by E + 1
     - ``reg_ack`` rises exactly at E + 2, with ``reg_rdata`` 0; the effect
       is lost
   * - opens at E or later
     - ``reg_ack`` stays low until the core is out of reset, then the access
       is performed once and a read returns the register's value

The run fails if any of the last three outcomes is never reached. With seed
9, sign-off's bench run on the RTL of commit 648bef2 gives 14 accesses
completed before the assertion, 11 at E or E + 1, 5 at E + 2 with read data
0, and 10 performed after the reset.

After every reset the bench reads ``IRQ_ENABLE``. After a core reset it must
hold 0, or the written 3 when the write opened at E or later, so a write is
never lost, repeated or replayed. After ``rst_reg_n`` alone it must be 0 or 3 (3 when
the write completed), and a read leaves it 0. ``reg_ack`` stays low for six
``clk_reg`` cycles after every reset, so no access is invented. A new write of
1 is then read back as 1, so nothing from before the reset lands later.

A request held from the release of ``rst_reg_n`` must not be acknowledged
before the eighth ``clk_reg`` rising edge after the release: two edges leave
the reset synchronizer, two bring the core's low acknowledge through its
synchronizer, one raises the request level, two return the acknowledge and
one raises ``reg_ack``. With an interrupt pending and enabled, ``reg_irq`` must
be high again by the fifth edge after ``rst_reg_n`` alone (two for the reset
synchronizer, three for the crossing), and must stay low for 20 edges after
both resets.

Every reset in these runs lasts the specification's minimum of 100 ns (up to
300 ns for some ``rst_reg_n`` pulses during a case) and starts at a random
point inside a ``clk_core`` cycle. Findings R8, R9 and R10 concern the late-kit
ECO and the clock tree, and are covered by the flow's own runs, not by the
testbench.

Throughput figures
------------------

The specification counts a long span's rate over every whole four-cycle slot
period between the fifth and the last word of each span of at least 64 words,
with the formatter always ready. ``span_rate_permille`` is that rate with the
drain active and ``span_rate_idle_permille`` the same with the drain idle,
each as 1000 times words over cycles. The slot periods are not visible at the
ports, so the workload measures the same quantity as a difference.

Each measurement window sends two trapezoids of 16 lines each, starting on the
first line of the open band, and then four ``BRUSH`` loads. The first trapezoid
has spans of 69 + e words from pixel 344 (a span length that meets the
line-boundary conflict), the second spans of 64 + e words from pixel 640. A
load waits until every earlier trapezoid has left the aligners, so the last of
the four loads moves on the command link a fixed number of cycles after the
last word of the window has been issued. The window's length is the number of
``clk_core`` cycles from the move of its first ``TRAP_TOP`` to the move of its
last ``BRUSH``. Each figure compares a window with e = 0 and one with e = 48:

  rate = 1000 x (W(48) - W(0)) / (C(48) - C(0))

where W is the number of words rendered in the window (1,536 more for e = 48)
and C its length in cycles. Both windows have the same spans in the same order
with the same first and last banks, so setup, the first words of each span, the
line-boundary conflict and the barrier latency cancel, and the difference holds
only the 48 extra words in the middle of each of the 32 spans. Those words lie
between the fifth and the last word of spans of at least 64 words, which is the
part of a span that the specification counts. With the drain active, 48 words
take a whole number of slot periods, so the slot phase at each span boundary is
the same in both windows, and the bench also starts both active windows at the
same phase of the drain's video words. The result is rounded to the nearest
permille.

The conditions are checked at the ports, and a window that breaks them fails
the run instead of giving a figure. In the idle windows (band 0, before any band
has been closed) no video word moves. In the active windows the formatter is
always ready, video words move every fourth cycle from before the window starts,
and at least a quarter of the window's cycles (less four) carry a video word.
The second active window renders band 2 while buffer 1 drains, after
``BAND_START`` has waited for buffer 0. The run also compares all three bands'
video and the counters, so the figures come from traffic that was rendered
correctly. Each window's own words and cycles are printed as notes.

Every run prints ``FIGURE cycles`` with the number of ``clk_core`` cycles that
it simulated.

Mutants
-------

The sign-off mutant check was run together with lock, design, bench and
coverage (``signoff run signoff/rfe.toml --only
lock,design,bench,coverage,mutants``), all of which passed, on the default
draw, and then alone with ``--seed 2`` and ``--seed 3``, on the RTL of release
1.1 (with the four clock gates of the power recovery). Both benches take part,
the testbench of the design description and the extra bench with the bound
assertions.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught, all modules
     - Caught, control logic
     - Design's bench alone (all, control)
   * - default
     - 30 of 30 (1 set aside)
     - 19 of 20
     - 96.7%, 95%
   * - seed 2
     - 29 of 30
     - 19 of 20
     - 96.7%, 95%
   * - seed 3
     - 25 of 30 (2 set aside), under the 85% bar
     - 18 of 20
     - 83.3%, 90%

The seed 3 draw fails its bar on the 1.1 RTL. Its survivors 9
(``u_band.write_load[4]`` stuck at 1 in the pair's ``in_use``) and 10
(``~write`` stuck at 1 in the read data of bank 4's SRAM wrapper) are in code
that the clock gates did not change. On the 1.0 RTL the same two mutants were
set aside after their equivalence proofs (8.4 s and 5.3 s against a 13 s CPU
limit); with the 1.1 netlist the proofs run out of time, so the check counts
them as survivors. The bench is locked, so no test was added, and
the draw stays listed as a miss.

The bars are 85% and 70%. At a release only the design's bench counts. The
difference on the default draw is mutant 18, the test enable (``SCE``) of the
clock gate of band pair 3 stuck at 1. The pair's read-data register is used
only at the edge after a read has loaded it, and its write-data register only
by the SRAM write one edge after it is loaded, so no port shows the extra
loads, but ``a_gated_clk_enable`` fails in the extra bench's
workload run at 4,865.1 ns, the first edge after the clear pass at which the
pair's enable is low.

Mutant 18 and the inverted ``take`` of ``addr_q`` (mutant 92 of the default
draw) were also made by hand in a copy of the RTL outside the repository and
simulated with both benches over all twelve runs, beside the unchanged RTL:

.. list-table::
   :header-rows: 1

   * - RTL
     - Change in the copy
     - Design's bench
     - Extra bench
   * - unchanged
     -
     - 12 runs pass
     - 12 runs pass
   * - pair 3 gate held open
     - ``.scan_en (pair == 3 ? 1'b1 : scan_en)`` on the pair's
       ``rfe_clock_gate`` in ``rfe_band``
     - 12 runs pass
     - 12 runs fail on ``a_gated_clk_enable`` of
       ``u_band.g_pair[3]``, at 4,821.7 to 4,865.1 ns
   * - ``take`` inverted for ``addr_q``
     - ``addr_q`` loaded under ``if (!take)`` in ``rfe_reg_bridge``, the other
       payload registers unchanged
     - 12 runs pass
     - 12 runs fail on ``a_payload_load_on_take``, the register run
       first, at 664.0 ns

Every other mutant of the three draws that was neither proved equivalent nor
set aside fails a run. The survivors below change nothing that the ports can
show:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - ``take`` inverted in the enable of the bridge's ``addr_q``
     - ``addr_q`` then follows the holding register, which changes only when
       a request starts, at least two ``clk_core`` edges before the take, so
       the access sees the same address. ``a_payload_load_on_take`` catches
       it in the RTL, but the mutant check simulates a flat netlist with no
       ``rfe_reg_bridge`` instance, so the assertion is not bound there.
   * - ``u_band.g_bank[6].enable`` stuck at 1
     - The bank reads its held address in idle cycles, and no register takes
       that data.
   * - bit 0 of ``prep_count`` lost from the pattern aligner's clock-gate
       enable
     - The last step of the residue table waits for the next enabled edge,
       which is the edge that captures the first word, one edge before the
       table is read.
   * - ``store_top`` in ``rfe_cmd_in`` ignoring ``top_valid``
     - A stored ``TRAP_TOP`` is dropped and the next ``TRAP_TOP`` stored in
       one cycle instead of two. Only the timing of ``cmd_ready`` changes,
       which the link rule leaves free.
   * - bit 93 of the tile copy stuck at 1 at the input of the doubling shift
     - The stray bit lands at bit 94 plus the width or higher, past the last
       bit (the phase plus 63) that any window reads.
   * - the pattern aligner's residue table without reset
     - Every geometry load rebuilds the whole table, and the tile is
       undefined after reset until its geometry is loaded.
   * - bits 47 to 38 of a stepper's ``left_acc`` not cleared at setup
     - The 16 shift-and-add steps of setup shift those bits out of the
       48-bit product.
   * - the first flop of the interrupt synchronizer without reset
     - ``reg_irq`` returns one ``clk_reg`` edge earlier after ``rst_reg_n``,
       still within the three ``clk_reg`` cycles that the chapter Interface
       allows for the crossing.

Not covered
-----------

The following are not checked by the testbench:

- which of a set and a write-one-to-clear of the same ``IRQ_STATUS`` bit in
  one ``clk_core`` cycle wins, because the ports cannot place the two in one
  cycle on purpose;
- the wrap of ``BAND_COUNT``, ``TRAP_COUNT`` and ``WORD_COUNT``, which takes
  far longer than a run;
- shift mode, ``test_mode`` and the scan chains, which the scan shift
  simulation covers.
