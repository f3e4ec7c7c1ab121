Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second time later by reading alone. Each
finding below gives the failing case, its severity, the change made and the
test or run that covers it. Findings R1 to R10 come from the first review and
S1 to S3 from the second. Nothing in either review was simulated; the cover
column names what has been run here since.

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
       wrong register.
     - high
     - A four-phase level handshake with payload registers that have no reset.
       The core reset is synchronized into ``clk_reg`` and ends an open
       request there. After a register-side reset no access starts until the
       core's acknowledge is low. Both resets have a minimum length of 100 ns.
     - bench run ``+test=reset_sweep`` (each reset in every cycle of a register transfer at 100 ns, no repeated or invented access) and ``+test=resets``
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
