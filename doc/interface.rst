Interface
=========

This chapter gives what is seen at the ports and registers of ``rfe``. It is
written to verify from: every rule that a testbench needs is stated here once.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 115.2 MHz (8.68 ns)
   * - ``clk_reg``
     - in
     - 1
     -
     - Register port clock, 20 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``cmd_valid``
     - in
     - 1
     - clk_core
     - Command word valid
   * - ``cmd_ready``
     - out
     - 1
     - clk_core
     - Command word accepted when high with ``cmd_valid``
   * - ``cmd_data``
     - in
     - 128
     - clk_core
     - Command word
   * - ``vid_valid``
     - out
     - 1
     - clk_core
     - Video word valid
   * - ``vid_ready``
     - in
     - 1
     - clk_core
     - Video formatter ready
   * - ``vid_data``
     - out
     - 64
     - clk_core
     - Video word, bit i is pixel 64w + i of the word's line
   * - ``vid_last``
     - out
     - 1
     - clk_core
     - Marks the last word of a band
   * - ``reg_req``
     - in
     - 1
     - clk_reg
     - Register access request
   * - ``reg_write``
     - in
     - 1
     - clk_reg
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - clk_reg
     - Byte address
   * - ``reg_wdata``
     - in
     - 32
     - clk_reg
     - Write data
   * - ``reg_rdata``
     - out
     - 32
     - clk_reg
     - Read data, valid while ``reg_ack`` is high
   * - ``reg_ack``
     - out
     - 1
     - clk_reg
     - Access acknowledge
   * - ``reg_irq``
     - out
     - 1
     - clk_reg
     - Interrupt, active high level
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - both
     - Test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 9
     - both
     - Scan chain inputs, chains 0 to 7 on clk_core, chain 8 on clk_reg
   * - ``scan_out``
     - out
     - 9
     - both
     - Scan chain outputs, driven low in the RTL until scan insertion

In functional operation ``scan_en`` and ``test_mode`` are held low.

Both links use the usual valid and ready rule: a word moves on a rising edge
of ``clk_core`` at which valid and ready are both high. A source never lowers
valid, and never changes its data, until the word has moved. The block follows
that rule on the video link, and ``cmd_ready`` may rise and fall at any time.

Command link
------------

Each command word has its opcode in bits 127 to 124. A trapezoid takes two
words, every other command one. Reserved bits are ignored. Numbers marked
s16.16 are two's complement with 16 fraction bits.

.. list-table:: Opcodes
   :header-rows: 1

   * - Opcode
     - Command
     - Fields
   * - 0x1
     - ``TRAP_TOP``
     - rop3 [123:116], pattern select [115], mask select [114], left slope
       s16.16 [95:64], right slope s16.16 [63:32], top line [31:16], height in
       lines [15:0]
   * - 0x2
     - ``TRAP_EDGES``
     - left edge s16.16 [63:32], right edge s16.16 [31:0], both at the top line
   * - 0x3
     - ``BRUSH``
     - origin y [70:68], origin x [66:64], brush [63:0], row r in bits 8r+7 to
       8r, column c in bit c of the row
   * - 0x4
     - ``TILE_ROW``
     - row [69:64], row bits [63:0], column c in bit c
   * - 0x5
     - ``MASK_ROW``
     - row [71:64], row bits [63:0], column c in bit c
   * - 0x6
     - ``TILE_GEOMETRY``
     - width minus 1 [5:0], height minus 1 [13:8], origin x [37:32], origin y
       [53:48]
   * - 0x7
     - ``MASK_GEOMETRY``
     - width minus 1 [5:0], height minus 1 [15:8], origin x [37:32], origin y
       [55:48]
   * - 0x8
     - ``BAND_START``
     - band top line Y [15:0]
   * - 0x9
     - ``BAND_END``
     -

Commands take effect in the order received. A load (``BRUSH``, ``TILE_ROW``,
``MASK_ROW`` and both geometries) is seen by every later trapezoid and by no
earlier one. After reset the brush, both geometries and the tile and mask rows
are undefined until loaded. A trapezoid that selects the tile or the mask
before its geometry and rows are loaded draws undefined pixels within its own
span, and nothing outside it.

Band and buffers
~~~~~~~~~~~~~~~~

The band buffer holds two buffers, 0 and 1, of 16 lines by 8,192 pixels. The
first ``BAND_START`` after reset renders into buffer 0, and each later one into
the other buffer from the band before. ``BAND_START`` opens a band at page
lines Y to Y + 15 (Y + 15 may exceed 65,535) and waits until its buffer is
free. ``BAND_END`` waits until every earlier write has completed, then hands the
buffer to the drain and closes the band. The drain sends the buffer's 2,048
words on the video link in raster order (line 0 word 0 to 127, then line 1, and
so on), with ``vid_last`` on the last, and clears each word to 0 after it has
been read. When the last word has been cleared the buffer is free again, and
``IRQ_STATUS.BAND_DONE`` is set. Both buffers are cleared to 0 after
``rst_core_n`` is released, before ``cmd_ready`` first rises.

Two bands may therefore be in flight: one rendering and one draining. A third
``BAND_START`` waits for the older band to finish draining.

Trapezoids
~~~~~~~~~~

A trapezoid with top line T, height H, left edge L, right edge R and slopes dL
and dR covers the lines y with T <= y < T + H. On such a line the edge E is at

  E(y) = E + (y - T) x dE

in 16.16, and the trapezoid covers the pixels x with ceil(L(y)) <= x < ceil(R(y)),
clipped to 0 <= x < 8,192. A line whose span is empty after clipping draws
nothing. Lines outside the open band draw nothing, and a height of 0 draws
nothing.

The block computes the edges with one saturation that never changes the
covered pixels: the product (first - T) x dE, where first is the first line of
the trapezoid inside the band, is clamped to plus or minus 2^20 pixels before
the edge is added. The bottom line T + H - 1 is formed in 17 bits, so no legal
command wraps.

Pixel rule
~~~~~~~~~~

For each covered pixel at (x, y), with the destination bit D read from the
buffer, the pattern bit P and the source bit S, the new value is bit
4P + 2S + D of the trapezoid's rop3 code. Pixels outside the span keep their
value. P and S are:

.. list-table::
   :header-rows: 1

   * - Select
     - Value 0
     - Value 1
   * - pattern select
     - P = brush[((y - by) mod 8) x 8 + ((x - bx) mod 8)], with the brush
       origin (bx, by)
     - P = tile row ((y - ty) mod TH), column ((x - tx) mod TW), with the tile
       geometry (TW, TH, tx, ty)
   * - mask select
     - S = 1
     - S = mask row ((y - my) mod MH), column ((x - mx) mod MW), with the mask
       geometry (MW, MH, mx, my)

Here y is the page line, up to 65,550 in a band that starts at 65,535, and
is never wrapped to 16 bits. Tile widths and heights are 1 to 64, mask widths
1 to 64 and mask heights 1 to 256. Row bits at columns at or above the width
are ignored, and loaded rows are kept when a geometry is loaded. An origin gives the phase of the tile within its own width and height, so
it must be less than the width and the height.

Errors
~~~~~~

A word that cannot be used is dropped, counted and recorded in
``ERROR_INFO``, and ``IRQ_STATUS.CMD_ERROR`` is set. The cases are:

.. list-table::
   :header-rows: 1

   * - Cause
     - Case
     - Outcome
   * - 1
     - ``TRAP_EDGES`` without a pending ``TRAP_TOP``
     - the word is dropped
   * - 2
     - a pending ``TRAP_TOP`` followed by any word but ``TRAP_EDGES``
     - the stored ``TRAP_TOP`` is dropped, and the new word is decoded as usual
   * - 3
     - a reserved opcode (0x0, 0xA to 0xF)
     - the word is dropped
   * - 4
     - a trapezoid while no band is open
     - the trapezoid is dropped
   * - 5
     - ``BAND_START`` while a band is open, or ``BAND_END`` while none is
     - the word is dropped
   * - 6
     - a geometry whose origin x is at or above its width, or origin y at or
       above its height
     - the word is dropped and the geometry keeps its old value

Cause 2 drops the first word and not the second, so that a lost second word
never joins two trapezoids and never hides a band command. When the new word
is itself in error (a reserved opcode, say), two errors are counted, cause 2
first, and ``ERROR_INFO`` shows the second. Cause 2 is recorded when the new
word is decoded, before that word waits for its own condition (a
``BAND_START`` whose buffer is still draining, say), so ``CMD_ERROR`` and
``reg_irq`` can rise while the new word still waits. Cause 4 is found when
``TRAP_EDGES`` completes the trapezoid, so it records opcode 0x2.

``TRAP_COUNT`` counts every trapezoid accepted while a band is open, with a
height of 0 or no line in the band included. ``WORD_COUNT`` counts every word
of every non-empty clipped span, whether or not the rop3 code changes it.

Video link
----------

``vid_valid`` rises when a drained word is available, and each word is held
until ``vid_ready`` takes it. The formatter may hold ``vid_ready`` low for any
time, and the drain then stops reading; rendering into the other buffer goes
on. ``CONTROL.HOLD_VID`` stops the drain from presenting a new word. A word
already presented stays valid until it is taken, as the link rule requires.

``BAND_DONE`` is set, and the buffer becomes free, when the drain has cleared
the buffer's last word. Up to five of the band's last words, the one with
``vid_last`` among them, may then still wait in the output FIFO behind a
stalled formatter. The output FIFO holds no gap between two bands. The drain
leaves one slot empty between them, so with the formatter ready and the next
band already handed over, its first word follows the last word of the band
before by eight ``clk_core`` cycles.

Register port
-------------

Handshake
~~~~~~~~~

The register port uses a four-phase handshake on ``clk_reg``. The requester
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable,
and holds all four until ``reg_ack`` rises. ``reg_rdata`` is valid from the
edge at which ``reg_ack`` rises (0 for a write). The requester then lowers
``reg_req``, and the block lowers ``reg_ack`` afterwards. A new request may
start only after ``reg_ack`` is low. Each access is performed exactly once, in
the core clock domain, and a read returns the value that the register held at
one clock edge between the rise of ``reg_req`` and the rise of ``reg_ack``. An
access takes about two ``clk_reg`` cycles and five ``clk_core`` cycles each way.

Addresses are byte addresses of 32-bit registers. Bits that no field
occupies read 0 and ignore writes. An address whose low two
bits are not 0, or that no register occupies, reads 0 and ignores writes.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x52464531
     - block identifier
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0
     - [0] ``HOLD_CMD`` holds ``cmd_ready`` low; [1] ``HOLD_VID`` stops
       new video words
   * - 0x0008
     - ``STATUS``
     - RO
     -
     - [0] clear pass running; [1] render busy (a trapezoid or write in
       flight); [2] band open; [3] drain busy, the drain owns a buffer (0
       while a drained band's last words still wait in the output FIFO);
       [4] buffer 0 free; [5] buffer 1 free; [6] buffer of the open or last
       band, 0 before the first band after reset
   * - 0x000C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``BAND_DONE``, a buffer was drained; [1] ``CMD_ERROR``, a word was
       dropped
   * - 0x0010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [1:0], one bit for each bit of ``IRQ_STATUS``
   * - 0x0014
     - ``ERROR_INFO``
     - RO
     - 0
     - [3:0] cause of the last error; [7:4] opcode of the word dropped last;
       [31:16] errors since reset, saturating at 65,535
   * - 0x0018
     - ``BAND_COUNT``
     - RO
     - 0
     - bands drained since reset, wrapping
   * - 0x001C
     - ``TRAP_COUNT``
     - RO
     - 0
     - trapezoids accepted since reset, wrapping
   * - 0x0020
     - ``WORD_COUNT``
     - RO
     - 0
     - words written by rendering since reset, wrapping

A band command changes ``STATUS`` bits [2] to [6] at one ``clk_core`` edge,
so a read never shows the open band's buffer free, or a buffer that is not
free with no band open and the drain idle. While [0]
is set the pipeline is empty and no band is open, so [1], [2], [3] and [6]
read 0 and [4] and [5] read 1.

When a bit of ``IRQ_STATUS`` is set by the core in the same cycle as a write
of 1 clears it, the set wins. ``reg_irq`` is high while any bit of
``IRQ_STATUS`` is high together with its bit of ``IRQ_ENABLE``, delayed by
one ``clk_core`` cycle and the crossing into ``clk_reg`` (at most three
``clk_reg`` cycles).

Resets
------

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own domain. With ``test_mode`` high the synchronizers are
bypassed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Outcome
   * - ``rst_core_n`` alone
     - 100 ns (two ``clk_reg`` periods)
     - every ``clk_core`` register, the command and video links, the pipeline
       and both buffers (by the clear pass)
     - ``cmd_ready`` and ``vid_valid`` are low while it is asserted and until
       the clear pass has ended, 512 ``clk_core`` cycles after the
       synchronized release. An open access ends with ``reg_ack`` and
       ``reg_rdata`` 0 unless it completes first, and a request that opens
       after the reset waits for the core, as given below by ``clk_reg``
       edge. The register side keeps its own state.
   * - ``rst_reg_n`` alone
     - 100 ns (two ``clk_reg`` periods)
     - every ``clk_reg`` register
     - ``reg_ack`` and ``reg_irq`` are low. An open access is abandoned: it is
       performed in the core at most once, with the address and data it was
       made with. After the release no request is taken until the core has
       lowered its acknowledge. Rendering and draining go on.
   * - both
     - 100 ns
     - everything
     - as both rows above

An access is open from the second rising edge of ``clk_reg`` at which
``reg_req`` is high, when the register side takes it, until ``reg_ack``
rises.

The register side samples ``rst_core_n`` at each rising edge of ``clk_reg``
through a two-flop synchronizer and acts on it two edges later. Let E be the
first edge at which it samples the reset asserted. An assertion inside the
synchronizer's setup and hold window is sampled at that edge or at the next,
and every register-side decision then follows the same E. A request near a
core reset has one of these outcomes:

.. list-table::
   :header-rows: 1

   * - Request
     - Outcome
   * - ``reg_ack`` rises at E or E + 1
     - the access completes as usual, with its read data; a write is then
       lost with the registers
   * - open before E, no ``reg_ack`` by E + 1
     - ``reg_ack`` rises at E + 2 with ``reg_rdata`` 0, and the access's
       effect is lost with the registers
   * - opens at E or E + 1
     - withdrawn at E + 2 with ``reg_ack`` low, then performed once after the
       core leaves reset
   * - not yet open at E + 1
     - waits with ``reg_ack`` low, then performed once after the core leaves
       reset

E + 2 is at most the fourth ``clk_reg`` edge after the assertion, so with a
reset of the minimum length ``reg_ack`` can rise after the release. The
register side sees the release two edges after the synchronizer samples it,
and opens a waiting request at the next edge.

The requester must lower ``reg_req`` while ``rst_reg_n`` is asserted. A
request still high after the release is taken as a new one once the core's
acknowledge is seen low.

The minimum lengths come from the register handshake. ``rst_core_n`` must be
sampled by the register side's synchronizer at one ``clk_reg`` edge while it
is still asserted, so that an open request is ended or withdrawn. Otherwise
the request would stay open after the core, which lost it with its reset,
has left reset, and ``reg_ack`` would never rise. Two ``clk_reg`` periods
cover one edge with margin for the reset's own tree.
``rst_reg_n`` must likewise be seen at a ``clk_reg`` edge by the register
side's synchronizers. The core pipeline, the links and the clear pass are reset
asynchronously and need no more than the cells' own pulse width. These rules
hold while ``clk_core`` runs more than twice as fast as ``clk_reg``, as it does
in functional operation. After a core reset the core side needs four
``clk_core`` edges to settle its request synchronizer, and the register side
needs three ``clk_reg`` edges before it raises a new request.

No port accepts a transfer while the logic behind it is in reset:
``cmd_ready`` is low during ``rst_core_n`` and the clear pass, ``vid_valid`` is
low during ``rst_core_n``, and ``reg_ack`` stays low during ``rst_reg_n`` and,
for a new request, during ``rst_core_n``.
