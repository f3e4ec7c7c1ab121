Griselinia-RFE specification
============================

Griselinia-RFE (``rfe``) is the pattern and trapezoid fill engine of the
printer controller. It renders one colorant plane of one 16-line band at a time
into a band buffer, while the video formatter drains the other buffer. The
display-list interpreter sends trapezoids and pattern loads as 128-bit words on
the command link. Edge steppers turn each trapezoid into one span per line, a
splitter cuts each span into 64-pixel words, the pattern and halftone aligners
add the pattern (P) and mask (S) bits of each word, and the write path reads
the destination word (D), applies the ROP3 code and writes it back. The drain
sends finished bands to the formatter on the video link. Registers on their own
clock give control, status, interrupts and counters.

The block is implemented flat on IHP SG13G2 at 115.2 MHz (8.68 ns) with ten
SRAM macros. The ports, commands and registers are specified in the chapter
Interface, which is the reference for verification.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 8.68 ns (func), 50 ns (shift)
     - command and video links, rendering, drain, register file
   * - ``clk_reg``
     - 50 ns
     - register port side of the register bridge

The clocks are asynchronous. The only crossings are the register handshake
(request and acknowledge synchronized, payload held stable), the interrupt
level, and the resets. The modes are ``func`` (``test_mode`` 0, ``scan_en`` 0)
and ``shift`` (``test_mode`` 1, ``scan_en`` 1, both clocks at 50 ns).

The ``clk_core`` tree is built from ``sg13g2_buf_4`` and stronger buffers
with its root near the spine. Its targets are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
   * - insertion delay of every sink from the ``clk_core`` port
     - at most 3.0 ns at every corner
   * - register skew
     - at most 0.6 ns at every corner
   * - registers on port paths
     - within 0.4 ns of the register mean at every corner
   * - port register arrival
     - 2.6 to 3.0 ns at the slow corner
   * - SRAM clock lead over the pair's address and write-data registers
     - 1.0 to 1.3 ns at the slow corner

The ports are timed system-synchronously against the interpreter and the
formatter, whose own trees are built to 3.0 ns. The port registers are
therefore clocked just under 3.0 ns at the slow corner, and no earlier than
2.6 ns, so that the block's launch and capture times match the neighbors'.
With a mean of 2.0 ns instead, a video word launched at 2.0 ns with 0.5 ns to
the pin would reach the formatter before its own 3.0 ns capture and fail hold,
and a command input path of 4.5 ns would pass the block's budget but not the
chip's. The port budgets count from the register mean as sign-off requires,
and the lower limit on the arrival is checked by the project's own clock
script, on sign-off's extracted parasitics at every corner.

The SRAM clock pins form their own branch, which leads each pair's address and
write-data registers by 1.0 to 1.3 ns at the slow corner. The lead gives the
read path its margin (clock-to-output about 6.45 ns at the slow corner) and
covers the SRAM data-in hold of about 1.05 ns without hold buffers.

Clock tree
~~~~~~~~~~

The trees carry the clocks to 4,982 register clock pins (63 of them on
``clk_reg``), thirteen clock gates and ten SRAM clock pins, and they toggle in
every cycle, so their size is set by their load and not by a stock shape. The
levels of the ``clk_core`` tree are:

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Load
     - Slew at the slow corner
   * - root delay, at the port
     - ``sg13g2_buf_16``, two to six stages
     - the trunks' first stages
     - about 0.08 ns
   * - trunks along the spine and the channels, region taps
     - ``sg13g2_buf_16`` every 450 um
     - 75 fF of Metal4 and the next stage
     - about 0.08 ns
   * - branch levels inside a region or below a clock gate
     - ``sg13g2_buf_8`` every 200 um
     - up to eight leaves, about 100 fF
     - about 0.10 ns
   * - leaves
     - ``sg13g2_buf_4``
     - up to eight clock pins within 50 um, about 40 fF
     - about 0.09 ns
   * - SRAM branch
     - ``sg13g2_buf_16`` trunks, ``sg13g2_buf_4`` to ``sg13g2_buf_16`` delay stages
     - two SRAM clock pins a pair
     - under 0.1 ns

A leaf takes at most eight clock pins, because the cell library gives every
output a fanout limit of 8, and that limit binds before the clock-pin slew
limit does (0.15 ns at a register at the typical corner, which is about
0.23 ns at the slow corner, and 0.595 ns at an SRAM clock pin at the slow
corner). Eight
``sg13g2_sdfrbpq_1`` clock pins (2.94 fF each) and about 100 um of wire in a
50 um cluster make about 40 fF, which an ``sg13g2_buf_4`` drives with about
0.09 ns of slew and 0.17 ns of delay. A stronger leaf would add input
capacitance and internal power without a timing need: clocked at 115.2 MHz at
the typical corner, an ``sg13g2_buf_16`` draws about 16.7 uW of internal power
by its Liberty tables and loads its driver with 17.0 fF, against 8.6 uW and
8.6 fF for ``sg13g2_buf_8`` and 4.3 uW and 3.7 fF for ``sg13g2_buf_4``. The level above
drives up to eight leaves (30 fF of pins) and up to 400 um of wire, about
100 fF in all, for which ``sg13g2_buf_8`` gives 0.10 ns of slew where
``sg13g2_buf_4`` would give 0.17 ns and a longer, less even delay. Only the
trunks, which carry a whole region over 450 um of Metal4, and the root delay
use ``sg13g2_buf_16``. No dummy loads are added: the branches are balanced by
moving a branch's input up one level or by one ``sg13g2_buf_4`` in front of
it, and a figure would have to show a branch that neither can balance before
a dummy load is used. With 4,982 register pins the tree needs at least 623
leaves and about 130 buffers above them (branch levels, trunks, root and the
SRAM branch), against 1,701 clock cells in release 1.0, which used
``sg13g2_buf_16`` at every level and 301 dummy loads.

A gated branch is one tree below its clock gate unless a bank lies between its
registers. The tree builder spreads its branch points over the box of its
sinks and puts the gate at the box's centre, so that across a bank those
points fall inside it and are moved to the nearest free row, which can be on
the far side of the bank from their registers; such a branch is routed round
the column and arrives late with a slow edge. A gate whose registers lie on
both sides of a bank therefore drives one ``sg13g2_buf_16`` beside it and, from
that, a chain of ``sg13g2_buf_16`` stages through the free regions to a tap in
each region that holds its registers, each region's registers get a tree of
their own, and the taps are brought to the latest of them before the gate's
branch is balanced with the others.

The insertion delay that places the port registers at 2.6 to 3.0 ns is made by
a few ``sg13g2_buf_16`` stages at the root, which every register branch shares
and the SRAM branch bypasses. The stages are added until the latest register
is clocked 2.72 to 2.80 ns after the port at the slow corner on the placement
estimate, which leaves room under the 3.0 ns cap for the trims below, for
routed branches that detour round a bank column and for the late kit's 12%
more wire capacitance, which moved the latest register 0.10 ns later in the
ECO of run r20. Three register groups are trimmed by one ``sg13g2_buf_4``
for each cluster of the group's early registers on a clock net, driving only
those registers; a cluster holds the registers that lie within 100 um of
another of its members, so that no trim buffer drives registers on both sides
of a bank:

* port registers clocked before 2.75 ns on the estimate, which reads the
  port registers behind the longest trunks up to 0.11 ns later than
  extraction does, and the others up to 0.06 ns;
* every register more than 0.48 ns before the latest, since the port trims
  can lift the latest register above the root band and extraction has read
  the register skew up to 0.05 ns wider than the estimate;
* each pair's address and write-data registers more than 0.14 ns before the
  pair's latest, so that the pair's lead window fits the 0.3 ns target.

Each SRAM group then gets ``sg13g2_buf_4`` stages on its branch until it leads
the middle of its launch registers' window by 1.17 ns on the estimate, 0.02 ns
above the middle of the target, since extraction reads the leads up to about
0.07 ns shorter than the estimate at a window's late end and 0.03 ns at its
early end.

Every window keeps 0.03 ns at each end, on extracted parasitics in both
databases:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Aim with margin
   * - insertion delay, every corner
     - at most 3.0 ns
     - at most 2.97 ns
   * - register skew, every corner
     - at most 0.6 ns
     - at most 0.57 ns
   * - port registers, slow corner
     - 2.6 to 3.0 ns
     - 2.63 to 2.97 ns
   * - SRAM lead of each pair, slow corner
     - 1.0 to 1.3 ns
     - 1.03 to 1.27 ns
   * - slew at SRAM clock pins, every corner
     - the views' limit (0.595, 0.476, 0.38 ns)
     - 0.03 ns under it
   * - slew at every other clock pin
     - 0.15 ns at the typical corner, 2.5 ns at the others
     - 0.03 ns under it

The tree's power is judged on the placement estimate with the sustained
workload's activity, before routing (``make tree-power``).

Clock gating uses ``rfe_clock_gate`` around ``sg13g2_slgcp_1``, with
``scan_en`` on its test enable. Gated groups are each stepper, the aligners,
the two halves of the trapezoid assembly, the split stage's spare word, the
drain FIFO, the drain's read pointer and video output register, the pair
registers and the register file. In shift mode the reset synchronizers are
bypassed and the SRAM enables are held low.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``rfe_cmd_in``
     - Skid buffer on the command link, two-word trapezoid assembly, command
       decode, framing errors, the load barrier and band sequencing
   * - ``rfe_stepper`` (``NUM_STEPPERS`` copies)
     - Setup (band clipping by sequential multiply and remainder), then one
       span per cycle and an end marker per trapezoid
   * - ``rfe_span_order``
     - Hands trapezoids to steppers in turn and returns their spans in command
       order
   * - ``rfe_span_split``
     - Cuts spans into 64-pixel words with an edge mask, one word per cycle
   * - ``rfe_pattern``
     - Brush registers and the 64x64 tile SRAM, P for each word
   * - ``rfe_halftone``
     - The 256x64 mask SRAM, S for each word
   * - ``rfe_issue``
     - Bank mapping, read-after-write and bank interlock, drain slots, clear
       pass
   * - ``rfe_band``
     - Eight 512x64 banks in four pairs, with per-bank address registers and
       per-pair read-data and write-data registers
   * - ``rfe_rop``
     - Pair read mux, ROP3 and edge merge
   * - ``rfe_drain``
     - Buffer ownership, raster-order read in drain slots, clear after read,
       output FIFO and video link
   * - ``rfe_reg_bridge``
     - ``clk_reg`` side of the register port and the handshake into
       ``clk_core``
   * - ``rfe_regs``
     - Control, status, interrupts, error capture and counters
   * - wrappers
     - ``rfe_sram_512x64``, ``rfe_sram_256x64``, ``rfe_sram_64x64``,
       ``rfe_clock_gate``, ``rfe_sync``, ``rfe_reset_sync``

Data flow
---------

Command input
~~~~~~~~~~~~~

``rfe_cmd_in`` takes words through a two-entry skid buffer, so ``cmd_ready``
is a register output. It holds a ``TRAP_TOP`` until its ``TRAP_EDGES``
arrives, then offers the whole trapezoid to ``rfe_span_order``. The framing
rules are those of the Interface chapter.

A load waits until every earlier trapezoid has left the aligners (the load
barrier), then goes to the aligners in one cycle. Loads go at most one every
two cycles, since the decoder is idle in the cycle after each load. A word has left the aligners
once the issue stage has taken it from the halftone aligner's output register
(the protocol model takes the earlier point, the output register itself, and
passes with it). The barrier is a
condition on the pipeline's contents and never a fixed delay, because the
interlock and the drain slots can stall the aligners for any time. ``BAND_START`` waits until
its buffer is free and the render pipeline is idle, then sets the band's top
line and render buffer. ``BAND_END`` waits until the render pipeline is idle
and no write is in flight, then hands the buffer to the drain. A waiting
command holds back every later word.

Steppers
~~~~~~~~

Setup clips the trapezoid to the band. The first line is max(T, Y), the last
is min(T + H - 1, Y + 15) formed in 17 bits, and the trapezoid has no line in
the band when H is 0 or the first line is after the last. The skipped line
count k = first - T (16 bits) is multiplied by each slope in 16 cycles of shift
and add, and the product is clamped to plus or minus 2^36 (2^20 pixels) before
the edge is added. The starting tile row (first - ty) mod TH and mask row
(first - my) mod MH come from a sequential remainder of 17 cycles. Setup thus
takes about 20 cycles, which hides behind the other stepper's stepping.

Stepping gives one line per cycle. The edge accumulators are signed 22.16
(38 bits), and the accumulate, the row wrap compare and the select are the
only logic in the loop. Rounding to pixels (ceil), clipping to 0 to 8,192 and
the empty-span test are registered stages after the loop. Empty spans are not
sent. Every trapezoid ends with an end marker, even one with no span.

Span order and split
~~~~~~~~~~~~~~~~~~~~

``rfe_span_order`` gives trapezoids to the steppers in turn (0, 1, 0, 1 with
two), and takes spans from the same stepper until its end marker, so spans
leave in command order while the next stepper sets up. ``rfe_span_split``
emits, for a span from x0 to x1 (exclusive), the words x0 / 64 to
(x1 - 1) / 64 of its line, one per cycle, each with a 64-bit edge mask whose
bit i is set when 64w + i lies in the span. End markers pass through.

Aligners
~~~~~~~~

``rfe_pattern`` reads one tile row per span (on the span's first word) from
the 64x64 tile SRAM and builds a 128-bit periodic copy of it, bit k being
column k mod TW. Each word takes the 64-bit window that starts at its phase,
(64w - tx) mod TW, which advances by 64 mod TW from one word to the next. The
brush is held in registers, and a brush row repeated eight times and rotated by
bx gives P directly. ``rfe_halftone`` does the same for the mask with the
256x64 mask SRAM. The aligners stall with the word stream and may add a few
cycles at the start of each span, but sustain one word per cycle within a
span.

Band memory mapping
~~~~~~~~~~~~~~~~~~~

A word address is a buffer bit b, a line l (0 to 15) and a word w (0 to 127).
The bank is (w + l) mod 8 and the bank address is {b, l, w[6:3]}, so
consecutive words of a span and the same word of consecutive lines lie in
different banks. Banks 2p and 2p + 1 form pair p (0 to 3).

Read-modify-write
~~~~~~~~~~~~~~~~~

Each word is read, modified and written back in exactly six cycles.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Placed in
   * - e0
     - word issued: bank address register loaded with the read address
     - pair channel
   * - e1
     - SRAM read
     - bank
   * - e2
     - read data registered after the pair's 2:1 mux
     - pair channel
   * - e3
     - 4:1 pair mux, ROP3, edge merge, result register
     - spine
   * - e4
     - write-data register of the pair, address register loaded with the
       write address
     - pair channel
   * - e5
     - SRAM write
     - bank

A word issued at edge t is read at t + 1 and written at t + 5. A new word is
held back a cycle while its address equals that of a word issued in the four
cycles before, because its read would otherwise come before that write. It is
also held back when its bank is written at its own read edge, that is when a
word issued four cycles before went to the same bank. A word among the first
four of a span can therefore lose one cycle to the previous span's write-back
at a line boundary.

Drain slots
~~~~~~~~~~~

While the drain owns a buffer, every fourth cycle is a drain slot in which no
render word is issued. The slot is phase 0 of a modulo-4 counter that runs
freely from reset and does not restart at a handoff. The drain uses a slot only when the slot four cycles
before it was also withheld from render, so its first slot after a handoff is
left empty. In a slot it reads one word and writes the clear value (0) to the
word it read four cycles before. A slot in which the FIFO has no room carries
only the pending clear. Band end waits for the last render write, so a render
word is never in flight when the drain takes a buffer, and the first-slot rule
is kept as a second guard. The address compare covers four issued words,
although the bank rule alone already holds back a word that matches the one
issued four cycles before. Render writes land four cycles after the read
edge, so a drain slot never meets a render access: a long span sustains one
word per cycle with the drain idle and three in four with the drain active.

The drain issues a read only while its output FIFO has room for every read in
flight, so formatter back-pressure stops the drain without losing words.

Clear pass
~~~~~~~~~~

When ``rst_core_n`` is released, the clear pass writes 0 to all 512 addresses
of the eight banks in parallel (512 cycles). ``cmd_ready`` stays low until it
ends, so the first bands after any reset start blank.

Buffer ownership
~~~~~~~~~~~~~~~~

Each buffer is free, rendering or draining. ``BAND_START`` takes a free buffer
for rendering, ``BAND_END`` passes it to the drain once the last write has
landed, and the drain frees it after clearing its last word. Render and drain
never own one buffer together. The band's open state, its render buffer and
both buffers' ownership change at the same ``clk_core`` edge, when the band
command takes effect.

Register bridge
~~~~~~~~~~~~~~~

The bridge uses a four-phase level handshake between the domains. The
``clk_reg`` side registers the request's write flag, address and data into
holding registers that have no reset, then raises its request level. The core
side synchronizes the level with two flops, performs the access once on its
rising edge, holds the read data in a holding register without reset, and
raises its acknowledge level, which the ``clk_reg`` side synchronizes in turn
before raising ``reg_ack``. Each side lowers its level after seeing the
other's fall. Both edges of ``rst_core_n`` reach the ``clk_reg`` side
through a two-flop synchronizer on that side's own reset, and every
``clk_reg`` register that acts on the core reset reads only its output. When
it shows the reset, an access taken before the reset was first sampled is
ended with ``reg_ack`` and read data 0, one taken at either of the two edges
since is withdrawn without ``reg_ack`` and waits, and no new request is
taken. After ``rst_reg_n`` the ``clk_reg`` side starts no
access until it sees the core's acknowledge low.

Number ranges
-------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Range
   * - edges and slopes
     - s16.16
     - -32,768 to 32,767.99998 pixels
   * - top line, band line Y
     - unsigned 16
     - 0 to 65,535
   * - height
     - unsigned 16
     - 0 to 65,535
   * - bottom line T + H - 1
     - unsigned 17
     - up to 131,069
   * - skipped lines times slope
     - s20.16, clamped
     - plus or minus 2^20 pixels
   * - stepping accumulator
     - s22.16
     - plus or minus 2^22 pixels
   * - pixel bounds after clipping
     - unsigned 14
     - 0 to 8,192

Size parameter
--------------

``NUM_STEPPERS`` sets the number of edge steppers, 1 to 3. It was chosen after
the first synthesis to come nearest the planned 31,000 instances, and is 1:
the count without buffers and ties was 28,283 with one stepper, 33,825 with
two and 39,282 with three (run record r01).

The 31,000 was an estimate. The routed frozen block has 35,374 standard-cell
instances and ten SRAMs (run r44), counted as integration counts them, with
fill left out:

.. list-table::
   :header-rows: 1

   * - Class
     - Instances
   * - logic
     - 22,438
   * - scan flops
     - 4,982
   * - clock tree
     - 1,512
   * - timing repair buffers
     - 4,674
   * - hold buffers
     - 223
   * - tie cells (each shared by up to eight constant inputs)
     - 1,337
   * - antenna diodes
     - 208

Until release 1.1 every constant input had a tie cell of its own, 6,426 in
all, and the block had 40,486 standard cells (run r29). Placement now shares
them (chapter Flow, floorplan and constraints, section Scan), which took
about 37,000 um² off the cell area. The planned size of the block is
therefore 35,300 standard-cell instances.

Implementation
--------------

The block is closed flat at 8.68 ns on the slow corner with 5% on-chip
variation and 0.26 ns setup uncertainty. The outline is fixed at RTL freeze
as a die of 2,447.52 x 1,542.24 um (core 2,427.36 x 1,519.56 um), which is
where 52% utilization of the frozen netlist's cells and the macros, as a 1.6:1
rectangle, put it. A later synthesis or the late-kit ECO keeps it. The
command link, register port, clocks, resets and scan are on the west edge and
the video link on the east edge. Hold buffers stay under 8% of the cell area.
Signals use Metal1 to Metal5, the supply grid Metal5 and TopMetal1, and nothing
of the block is drawn on TopMetal2. The static drop is at most 3% on each rail
at the typical corner. The chapter Flow, floorplan and constraints derives the
sizes and gives the floorplan.
