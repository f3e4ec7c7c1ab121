Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second time later by reading alone. Each
finding below gives the failing case, its severity, the change made and the
test or run that covers it. Findings R1 to R10 come from the first review and
S1 to S3 from the second. T1 to T10 come from a review of the clock tree plan
for release 1.1 (chapter Clocks and modes, section Clock tree), by a reader
with only the requirements, the plan and the kit's views, who recomputed its
figures from the slow-corner Liberty tables. Nothing in the reviews was
simulated; the cover column names what has been run here since.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A tile or mask width that does not divide 64 takes one phase per span,
       so a 24-pixel mask over x 0 to 191 draws words 1 and 2 at phase 0
       instead of 16 and 8, and a 48 by 48 tile cannot be drawn.
     - high
     - Any width 1 to 64 in both aligners, with a 128-bit periodic copy of the
       row and a window per word whose phase starts at (64w - origin) mod
       width and steps by 64 mod width.
     - bench runs with brush_phase, tile_widths, mask_widths and width_masks, and with tile_widths, mask_widths and sloped at full rate
   * - R2
     - A brush, geometry or row load overtakes an earlier trapezoid, so about
       2,040 of the 2,048 words of a long trapezoid use the next brush.
     - high
     - Every load waits until every earlier trapezoid has left the aligners.
       Band end waits for idle steppers, empty queues and the last write.
     - bench runs with load_order (also under resets) and the register run; Murphi pipeline model with the barrier and its fixed-delay bug variant
   * - R3
     - The throughput figures fail by their own definition: a span's first
       words can lose a cycle to the previous span's write-back, and a
       65-word span across a slot boundary gives 747 permille.
     - medium
     - Both figures count whole four-cycle slot periods between a span's fifth
       and last word, and the line-boundary conflict is specified.
     - bench run ``+test=workload``: 750 and 1000 permille
   * - R4
     - A trapezoid clipped to no line produces no span, so span ordering waits
       for it forever and band end never completes.
     - high
     - Every trapezoid ends with an end marker, even one with no span.
     - bench run with load_order, sloped and empty
   * - R5
     - After ``rst_core_n`` the band memory holds whatever the SRAMs powered up
       with, and the first bands send it to the formatter.
     - high
     - A clear pass writes 0 to every address of the eight banks after the
       release, and ``cmd_ready`` stays low until it ends.
     - bench runs ``+test=resets`` from a random start state and ``+test=reset_sweep``; Murphi handoff model without the clear pass fails
   * - R6
     - Legal extreme commands wrap the stepper arithmetic: top 0, height
       65,535, left 100.0 with slope 4.0 and a band at line 8,192 give a left
       edge of 32,868, which wraps in 16.16, and top 60,000 plus height 65,535
       wraps in 16 bits.
     - high
     - The setup product saturates at plus or minus 2^20 pixels, the
       accumulator is signed 22.16 and the bottom line is formed in 17 bits.
     - bench run with extreme, overlap and workload
   * - R7
     - The second trapezoid word cannot be told from a command, so a core reset
       between the two words decodes a slope as an opcode.
     - medium
     - Both trapezoid words carry an opcode, and a word out of position is
       dropped and flagged.
     - bench run with the eight error cases, and the core reset between the two words in ``+test=resets``
   * - R8
     - About 5,000 scan flops are ``sg13g2_sdfrbpq_1`` and grow by three to
       five sites each when the late kit bans that cell.
     - medium
     - The frozen design keeps the kit as released, the floorplan leaves row
       room for the growth, and hold repair is kept small.
     - run r13: the allowed scan flop ``sg13g2_sdfrbpq_2`` is one site wider
       (17.28 um against 16.80 um), so legalization moved the 12,216 swapped
       cells by 0.7 um on average and 49 um at most; the ban cost three hold
       buffers of ``sg13g2_buf_2``, and the 46 delay gates became
       ``sg13g2_buf_2``. Run r17's ECO: 12,263 swapped cells (4,979 scan
       flops, 108 delay gates) moved 0.7 um on average and 41.6 um at most,
       and the ban cost three hold buffers
   * - R9
     - With a 0.8 ns SRAM clock lead and a write-data register 0.3 ns early,
       data-in hold at the SRAM fails by 0.32 ns at the slow corner.
     - medium
     - The SRAM clock pins lead each pair's address and write-data registers by
       1.0 to 1.3 ns at the slow corner.
     - own clock script on the routed database of run r06 (placement
       parasitics): lead 1.051 to 1.281 ns at the slow corner; sign-off's
       hold at the SRAM inputs passes in r06
   * - R10
     - Registers on port paths 0.55 ns from the register mean pass the skew
       target but fail sign-off's port-register check.
     - medium
     - Registers on port paths lie within 0.4 ns of the register mean at every
       corner.
     - own clock script on the routed database of run r06: port registers
       within 0.042 ns of the mean at the slow corner; sign-off's clocks check
       passes at every corner in r06
   * - S1
     - A reset of one clock domain alone repeats or invents a register access:
       with a toggle handshake idle at request = acknowledge = 1, a core reset
       makes the core take the old request as new, and a register-side reset
       makes it see a request nobody made. With a level handshake, a reset
       that clears address and data while the core samples them writes the
       wrong register. A core reset that reaches the register side's flops
       as data between ``clk_reg`` edges is taken at different edges by
       different flops, so an access can be both withdrawn and repeated.
     - high
     - A four-phase level handshake with payload registers that have no reset.
       Both edges of the core reset reach the ``clk_reg`` side through a
       two-flop synchronizer on that side's reset, and only its output
       drives the register side's decisions. An access taken before the reset
       was first sampled ends with read data 0, one taken since is withdrawn
       and waits. After a register-side reset no access starts until the
       core's acknowledge is low. Both resets have a minimum length of 100 ns.
     - bench run ``+test=reset_sweep`` (each reset in every cycle of a register transfer at 100 ns, the core reset's outcome judged by ``clk_reg`` edge from the first edge that samples it, every outcome reached, no repeated or invented access), ``+test=resets``, and the extra bench's assertion that ``start`` and ``abandon`` change only at ``clk_reg`` edges
   * - S2
     - A lost second trapezoid word makes the next trapezoid's first word be
       dropped as out of position, so its second word completes the earlier
       trapezoid. A lost second word before band end drops the band end, and
       the formatter waits forever.
     - high
     - A pending first word that is not followed by its second is dropped and
       flagged, and the new word is decoded as usual. Only a second word
       without a first is dropped itself.
     - bench run with the error cases err_lost_edges, err_lost_edges_band_end and err_lost_edges_next
   * - S3
     - Ports are timed against the block's own register mean, which may lie
       well before the neighbors' 3.0 ns trees: at a mean of 2.0 ns, video
       data reaches the formatter before its 3.0 ns capture and fails hold,
       and a 4.5 ns command input path passes block sign-off but not the chip.
     - high
     - The port registers' clock arrival is built to just under 3.0 ns at the
       slow corner, with a checked lower limit, and the ports are also timed
       against outside clocks with 3.0 ns latency.
     - own check ``port-timing`` (chapter Own checks): the stock tree missed
       video hold at the fast corner by 0.067 ns; with the tree built to the
       rule in the chapter Clocks and modes (port registers 2.81 to 2.90 ns at
       the slow corner) run r06 passes at both corners, video hold +0.371 ns
       slow and +0.145 ns fast
   * - T1
     - The SRAM lead makes the clock skew between a pair register and its SRAM
       1.0 to 1.3 ns by design, so a path-based skew report over every
       ``clk_core`` sink exceeds the 0.6 ns limit.
     - high
     - None. The skew limit applies among registers, and the SRAM clock pins
       are scheduled ahead of them as their own figure, as in release 1.0;
       the paths between them are timed with the lead by sign-off.
     - sign-off's clocks and slack checks and the own clock figures in run r29
   * - T2
     - The 2.6 ns lower limit on the port registers fails at the typical and
       fast corners by construction (1.2 to 2.0 ns), and with the neighbours
       held at 3.0 ns the video outputs would fail hold at the fast corner.
     - high
     - The window applies at the slow corner only, as the targets table says.
       At the fast corner the ports are timed against neighbour trees scaled
       by the block's own register mean, since the neighbours' trees speed up
       with the corner as the block's does.
     - own checks ``port-timing`` and ``eco-ports`` in run r29
   * - T3
     - The tile and mask SRAMs have no lead window, and with launch registers
       spread over 0.57 ns their earliest lead of 0.87 ns leaves DIN hold
       about 0.05 ns short.
     - medium
     - Both are lead groups in the flow, with the same 0.14 ns launch trim and
       the same 1.17 ns aim as the pairs; their hold is timed by sign-off.
     - ``cts_delay`` log and sign-off's hold at the fast and slow corners in run r29
   * - T4
     - The SRAM branch can only be slowed, so a lead under the aim cannot be
       raised; with two root stages the lead starts at 0.96 ns extracted.
     - medium
     - The SRAM branch bypasses the root delay and is built from its own
       ``sg13g2_buf_16`` trunk, so it starts ahead of the aim and takes delay
       stages down to it. A group that took none is printed by the tree step.
     - ``cts_delay`` log (delay stages for every group) in run r29
   * - T5
     - The steps are coarser than the bands: an ``sg13g2_buf_4`` SRAM stage
       moves the lead by 0.124 ns and a root stage the latest register by
       0.104 ns, against 0.12 ns and 0.08 ns bands.
     - medium
     - The SRAM step ends with the drive of its last stage chosen among
       ``sg13g2_buf_4``, ``_8`` and ``_16``, or the stage left out, whichever
       is nearest the aim. A root stage that puts the latest register over 2.80 ns is taken out,
       and the trims then lift the early port and launch registers.
     - own clock figures at the CTS stage (run r19) and on the routed
       databases (run r29)
   * - T6
     - One trim stage adds about 0.125 ns, so a port register at 2.45 ns stays
       under the window.
     - medium
     - The trims drive only the early registers of a clock net, one buffer for
       each cluster of registers within 100 um, and repeat up to three rounds.
     - ``cts_delay`` log and own clock figures in runs r19 and r29
   * - T7
     - With 5% OCV a 2.88 ns insertion reads 3.02 ns derated.
     - medium
     - None. The cap is the nominal insertion delay, as sign-off's clocks
       check and the own figures read it; derates apply to the timed paths.
     - sign-off's clocks check in run r29
   * - T8
     - A scan chain that hops from ``clk_reg`` to ``clk_core`` misses shift
       hold by 1.1 to 1.8 ns with the deeper tree.
     - medium
     - None needed. No chain mixes clocks (chain 8 is on ``clk_reg``), as the
       chapter Implementation states.
     - own check ``scan-flush`` and sign-off's shift-mode hold in run r29
   * - T9
     - A clock gate driving eight ``sg13g2_buf_8`` and 400 um has 0.67 ns of
       delay and 0.77 ns of slew.
     - low
     - The tree builder buffers every gated net from the gate's output, so a
       gate drives one branch buffer, and the slew at every clock pin is a
       figure with a limit.
     - own clock figures (clock-pin slew) in run r29
   * - T10
     - Internal power per buffer was quoted as measured averages (10 and
       5 uW) rather than at full clock activity (16.7 and 8.6 uW), the
       buffers above the leaves are about 130 rather than 100, and the gate
       count is thirteen.
     - low
     - Figures corrected in the chapter Clocks and modes.
     - chapter Clocks and modes
