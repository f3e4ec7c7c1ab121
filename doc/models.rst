Protocol models
===============

Two Murphi models cover the parts of the write path where requests meet on one
address or one bank: the handoff of the two band buffers between render and
drain, and the six-stage read-modify-write pipeline with its interlock, drain
slot and state-change barrier. They were written and checked before the write
path RTL. ``make model`` runs them with rumur outside CI. It installs the
Debian package ``rumur`` when the command is missing, compiles each generated
verifier with ``cc -O2 -mcx16 -lpthread``, runs it on four threads under a
limit of five minutes, and fails when a model fails, times out or cannot be
built. Logs, generated C and verifiers go to ``build/model``.

Each model is also run as deliberately broken variants, made by changing one
constant in a copy of the source. A variant passes the target only when the
verifier stops on the one assertion named for it, so each check is seen to
fail on a bad input.


Buffer handoff model
--------------------

The handoff model (``model/murphi/handoff.m``) is written as units that
exchange messages. Every rule is one event, and the events of different units
interleave in every order, so the model holds for any latency between them.
A message that its receiver does not expect in its present state stops the
check with an error.

.. list-table::
   :header-rows: 1

   * - Unit
     - States and events
   * - Render (command input and issue)
     - Clear pass after reset, band start on any free buffer, render writes
       into a queue of writes in flight, band end accepted, band end completed
       by a handoff message once no write is in flight
   * - Render pipeline
     - Writes land in issue order, one at a time, at any later point
   * - Drain
     - Takes a handed-off buffer or queues one behind the buffer it is
       draining, reads words in raster order into the output FIFO, clears each
       word in the slot after its read, frees the buffer with a message to
       render
   * - Video link
     - The formatter takes the FIFO head whenever it is ready, which covers any
       pattern of ``vid_ready``

The model holds two buffers of two words, three data values plus a garbage
value that only an SRAM left uncleared after reset holds, two render writes in
flight, message queues and an output FIFO of two entries, and band numbers
counted modulo four.

It checks:

* ownership: render and drain never hold one buffer, and no render write
  lands in a buffer that render does not own,
* data: every word on the video link equals the last value render wrote to it
  in that band, or the clear value where render wrote nothing, and a buffer is
  blank when the drain frees it,
* order: bands leave in the order of their band ends, words in raster order,
  and ``vid_last`` marks exactly the last word of each band,
* protocol: a handoff or free message that its receiver does not expect is an
  error,
* deadlock: from every reachable state, render can come back to idle with both
  buffers free and the FIFO empty (rumur liveness).

It leaves out cycle timing, the slot cadence and the bank mapping (all in the
read-modify-write model), the register port, interrupts and error capture, and
every reset after the first. The write queue, FIFO depth and buffer size are
far below the design's, which only adds orders of events that the design
cannot produce.


Read-modify-write model
-----------------------

The read-modify-write model (``model/murphi/rmw.m``) fires one rule per
``clk_core`` edge. The rule has three free choices in each cycle: the command
input (nothing, a word, a pattern or mask load, band end), the address of the
word offered to issue, and whether the drain leaves a slot's read out for lack
of room in its output FIFO.

.. list-table::
   :header-rows: 1

   * - Model state
     - Design register
   * - ``stage[0..4]``
     - the word after e0 (address register), e1 (SRAM read), e2 (read data
       register), e3 (ROP result register) and e4 (write-data register)
   * - ``address_register[bank]``
     - per-bank address register, loaded at one edge for the SRAM access at
       the next, shared by the read at e1 and the write-back at e5
   * - per-pair write-data load
     - checked at each edge, not stored
   * - ``split_valid``, ``ready_valid``
     - a word ahead of the aligners, and the aligner output register that
       issue holds back
   * - ``drain_*``, ``next_*``, ``last_slot_withheld``
     - the buffer the drain holds and the one queued behind it, raster
       position, pending clear, and whether the last slot was withheld
   * - ``phase``
     - free-running slot counter, slot at phase 0

The model holds two buffers of two lines and three words, in four banks with
bank = (word + line) mod 4 and bank address {buffer, line}. This is the
smallest size that keeps the mapping's conflicts as they are at full size:
the diagonal neighbours (line 0 word 1 and line 1 word 0) share a bank, while
consecutive words of a line, the same word of consecutive lines and the raster
successor across a line end fall in different banks. The last property holds
at full size because word 127 of line l is in bank (l + 7) mod 8 and word 0 of
line l + 1 in bank (l + 1) mod 8. It fails with two words per line for every
bank count, which would make the drain's read and clear meet in one bank only
in the model. The same model is also run at two lines of four words, without
the liveness check, to keep that run under five minutes.

The address of a word is chosen in the cycle it is offered to issue, not when
it enters the aligner. The issue sequences are the same, because the source
may leave a gap in any cycle, and the model then carries no address for a
waiting word.

It checks:

* at most one access per bank at each edge, counted on the address register
  loads, at most one read per pair (the pair read-data register) and one
  write-data load per pair,
* at each SRAM access, that the address register still holds the address of
  the word or drain access it serves,
* data: when a word reads its address at e1, no earlier word to that address
  is still to write back and no drain clear of it is pending, and no later
  word reads the address before a word's write-back at e5,
* write order: write-backs follow issue order, which the fixed latency gives
  once the address register check holds,
* drain: the drain reads no word with a render write pending, and its clear
  meets no render write,
* ownership: no render word is in flight to, and no render write lands in, a
  buffer that the drain holds,
* barrier: a pattern or mask load takes effect only when no word accepted
  before it is still ahead of the aligners,
* deadlock: from every reachable state, the pipeline, a pending load and the
  drain can all come to rest (rumur liveness).

Data values, the ROP3 function, pattern and mask phases and the edge mask are
left out. The data check is made on the positions of the writes instead,
which is exact for a single-port SRAM once no two accesses meet in one bank.
The clear pass is taken as done at the start state. Steppers, span ordering and
span splitting are reduced to a source that may offer any address in any
cycle, which covers overlapping spans and trapezoids. A held word may be
offered with another address in its next cycle, so the model does not check
that a word held with a fixed address issues, only that the block can come to
rest; the pipeline after e0 never stalls, so such a hold lasts at most four
cycles plus one slot. The throughput figures are not measured.


Decisions
---------

The plan leaves the following open. The models take the choices below, and
the specification must state them.

#. The drain slot is phase 0 of a free-running modulo-4 counter of
   ``clk_core`` cycles. It is not restarted at a handoff. Render is withheld
   in every slot in which the drain holds a buffer.
#. In a usable slot, the drain loads its read address and the clear address
   of the word read in its previous slot at the slot's edge, and both
   accesses are made at the next edge, which carries no render access. Under
   video back-pressure a slot carries only the pending clear, so every clear
   follows its read by exactly one slot.
#. The drain reads only when its output FIFO has room for the data, counted
   when the read is made.
#. Band end hands the buffer over at the earliest at the edge of the band's
   last write-back. The drain queues one buffer behind the one it is
   draining. A second queued handoff cannot occur with two buffers and is an
   error.
#. The drain frees a buffer at the edge that writes the clear of its last
   word, one edge after the slot that loads it.
#. Render starts the first band after reset in buffer 0 and each later band
   in the other buffer, and waits until that buffer is free. The handoff
   model lets render take either free buffer, which includes that order.
#. The read-after-write hold compares the offered address with the words that
   have passed e0, e1, e2 and e3, and the bank hold compares the offered bank
   with the word that has passed e3, whose write-back falls on the offered
   word's read edge. The same comparison protects the bank's address
   register, which that word loads with its write address at the edge on
   which the offered word would load its read address.
#. A word has left the aligners once its pattern and mask window sit in the
   aligner output register. A load waits only for words ahead of that
   register, not for words that issue holds in it.
#. After reset, band start is not accepted until the clear pass has written
   every word of both buffers.


Results
-------

All runs are from one ``make model`` on four threads, 5 min 40 s in all
including the builds. State counts of failing runs vary from run to run with
thread timing.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Required result
     - Result
     - States
     - Time
   * - handoff
     - none
     - pass
     - pass
     - 5,589,183
     - 64 s
   * - handoff-end-early
     - band end hands off with writes in flight
     - fail
     - render write lands in a buffer that render does not own
     - 213
     - 0 s
   * - handoff-no-clear-pass
     - no clear pass after reset
     - fail
     - drained word differs from the rendered word
     - 297
     - 0 s
   * - handoff-free-early
     - drain frees before the last clear
     - fail
     - buffer is not blank when it is freed
     - 1,944
     - 0 s
   * - rmw
     - none
     - pass
     - pass
     - 998,133
     - 110 s
   * - rmw-four-words
     - two lines of four words, no liveness
     - pass
     - pass
     - 4,082,245
     - 101 s
   * - rmw-window-3
     - address compare on e0 to e2 only, no liveness
     - pass
     - pass
     - 998,133
     - 18 s
   * - rmw-first-slot
     - drain uses the first slot after a handoff, no liveness
     - pass
     - pass
     - 998,133
     - 18 s
   * - rmw-window-2
     - address compare on e0 and e1 only
     - fail
     - read does not see the last earlier write to its address
     - 15,072
     - 0 s
   * - rmw-slot-render
     - render not withheld in the drain slot
     - fail
     - two accesses to one bank at one edge
     - 61,206
     - 0 s
   * - rmw-barrier
     - load takes effect one cycle after it is accepted
     - fail
     - word sees pattern state loaded after it
     - 1,921
     - 0 s


Findings for the RTL and the testbench
--------------------------------------

#. The address compare needs only the words that have passed e0, e1 and e2.
   A word to the same address that has passed e3 is always held by the bank
   rule, since equal addresses share a bank (rmw-window-3 passes). The RTL may
   keep the fourth compare. A mutant that removes only that compare survives
   every test and is equivalent.
#. Two words to one address issued three cycles apart break
   read-modify-write when the compare misses the word after e2. The second
   word reads at the edge before the first writes back (rmw-window-2). Bench
   test: two spans that write the same word 1, 2, 3 and 4 cycles apart with a
   ROP3 code that reads the destination (such as 0x5A, P xor D), and a check
   of the final word.
#. A render word issued in a drain slot reads at the edge on which the drain
   reads and clears (rmw-slot-render: in the drain's first used slot after
   the handoff of an empty band, the drain reads word 0 of line 0 in bank 0
   while render issues the same word of the other buffer). Bench test: a
   sustained workload with
   the drain active and a testbench assertion bound to every bank that no
   edge carries two accesses, with spans whose first word falls in the bank
   the drain is reading.
#. The rule that the drain skips its first slot after a handoff is implied by
   band end's wait for the last write. No render word is issued in the four
   cycles before the handoff, and the first slot always follows within four
   cycles (rmw-first-slot passes). The RTL keeps the rule as a guard for any
   later change to band end, but a mutant that removes it survives and is
   equivalent.
#. Band end must not hand over while a render write is in flight, or the
   write lands in a buffer that the drain holds (handoff-end-early). Bench
   test: band end accepted in the cycle after a trapezoid whose last word is
   still in the pipeline, with the drained band compared against the model,
   and an assertion that no render write-back addresses a buffer the drain
   holds.
#. The drain must not free a buffer before the clear of its last word, or a
   word stays set into the next band (handoff-free-early). Bench test: drain
   a band whose last word (line 15, word 127) is set, then render a band into
   the same buffer that does not touch that word, and check it leaves blank.
#. Without the clear pass, the first bands after reset carry the SRAM's
   contents (handoff-no-clear-pass). Bench test: the reset runs from random
   SRAM contents, in gate simulation too, checking the first two bands, and a
   band start sent during the 512-cycle clear pass, which must wait.
#. A pattern or mask load that waits a fixed time rather than for the
   aligners to empty of earlier words lets a word held behind the interlock
   see the new state (rmw-barrier: a word held by an address match, a
   second word waiting ahead of the aligners, and a load accepted behind
   them). Bench test: the
   interleaving of every load command between trapezoids that use the old
   state, with the load placed right after a trapezoid whose last words are
   held by the interlock or by a drain slot.
#. The drain's read and the clear of the previous raster word are made at
   the same edge in two banks. The design relies on the raster successor
   always being in another bank, which holds for 128 words per line and 8
   banks. Bench test: a testbench assertion on the bank accesses at each
   line end during draining.
#. No deadlock was found. From every reachable state the pipeline, a pending
   load and the drain can come to rest, and render can get both buffers back
   with the FIFO empty, under any pattern of ``vid_ready``.
