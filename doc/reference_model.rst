Reference model and test cases
==============================

The reference model (``model/rfe_model.py``) computes, from a stream of
command words, the video words that ``rfe`` sends and the values of its
counters. It follows the chapter Interface and nothing else: framing and its
errors, band sequencing, the coverage rule with ceil rounding and clipping, the
pixel rule with ROP3 over the brush or tile (P), the mask (S) and the
destination (D), and the registers. It is written in plain Python 3.11 with
exact integer arithmetic.

Model
-----

``RfeModel.feed(word)`` decodes one 128-bit command word. The model has no
notion of time. A band is drained as a whole when its ``BAND_END`` is decoded
and its buffer is cleared at once, which gives the same video stream as the
block because every band renders on a blank buffer. The results are read
with:

.. list-table::
   :header-rows: 1

   * - Method or attribute
     - Result
   * - ``drained_bands()``
     - one list of 2,048 words per band, in drain order
   * - ``video_words()``
     - every drained word in order, with ``vid_last`` as bit 64
   * - ``error_info``, ``band_count``, ``trap_count``, ``word_count``, ``irq_status``
     - the register values
   * - ``read(address)``, ``write(address, value)``
     - register access by byte address
   * - ``errors``
     - every dropped word as (cause, opcode), in order

Edges are computed exactly as L + (y - T) x dL. With tracing on, every span is
also formed with the block's clamped setup product and compared, which checks
that the clamp never changes a covered pixel. A pixel that depends on a brush,
geometry or row that was never loaded raises ``UndefinedState``, so that no
case can depend on an undefined value.

The model decides the following points, which the chapter Interface does not
state in so many words:

- A trapezoid while no band is open is detected when its ``TRAP_EDGES``
  arrives. It counts as one error and ``ERROR_INFO`` records opcode 0x2.
- A word that follows a pending ``TRAP_TOP`` and is itself in error (a
  reserved opcode, or ``BAND_START`` while a band is open) gives two errors:
  cause 2 with opcode 0x1, then its own.
- ``TRAP_COUNT`` counts every trapezoid handed on in an open band, including
  those with height 0 or no line in the band. ``WORD_COUNT`` counts one write
  for each word of each nonempty span, whatever the ROP3 code.
- Pattern and mask rows are taken at the page line y, which reaches 65,550 in
  a band at 65,535 and is not wrapped to 16 bits.
- A geometry load keeps the rows already loaded, and row bits at columns at or
  above the width are ignored.

Case generator
--------------

``tests/gen_cases.py`` builds every case from fixed seeds, runs it through the
model and writes ``NAME.cmd``, ``NAME.vid`` and ``NAME.reg`` into
``tests/cases`` in the bench's format. It refuses a case that leaves a band
open, reads undefined state, or exceeds about 60,000 cycles by its own
estimate (8,192 drain cycles per band, four cycles per three render words, and
a fixed cost for each trapezoid and load). In ``rop_all`` it also checks that
every trapezoid meets all eight combinations of P, S and D. ``make cases``
writes the files and ``make check-cases`` regenerates them into a temporary
folder, fails if any committed file differs, and runs the model's own tests
(``tests/test_model.py``). Generation takes under one second.

Cases
-----

Sizes are the command words and the expected video words. Each case starts
after reset and closes every band it opens.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 46 18

   * - Case
     - Commands
     - Video
     - Content
     - Covers
   * - ``smoke``
     - 5
     - 2,048
     - One solid rectangle in one band.
     - basic flow
   * - ``commands``
     - 45
     - 4,096
     - Every command, brush and tile as P with and without the mask, reserved
       bits filled with random values.
     - every command
   * - ``sloped``
     - 189
     - 4,096
     - Sloped and fractional edges, edges on and one step off integers,
       clipping at 0 and 8,192, crossing edges, skipped lines above the band,
       70 random trapezoids.
     - coverage rule
   * - ``rop_all``
     - 555
     - 4,096
     - All 256 ROP3 codes on single-line trapezoids over a filled destination,
       brush and mask in the first band, tile and mask in the second.
     - ROP3
   * - ``brush_phase``
     - 196
     - 4,096
     - All 64 brush origins, one brush load before each trapezoid, bands at
       lines 0 and 21.
     - brush phase, R2
   * - ``tile_widths``
     - 476
     - 6,144
     - Tile widths 1, 7, 24, 48, 60 and 64, heights 1 to 64, origins at 0 and
       at their largest values.
     - R1
   * - ``mask_widths``
     - 374
     - 6,144
     - Mask widths 1, 7, 24, 48, 60 and 64, heights up to 256 with the row wrap
       inside a band, and the 24-wide mask over x 0 to 191.
     - R1
   * - ``load_order``
     - 67
     - 6,144
     - Brush, tile row, tile geometry, mask row and mask geometry loads, each
       right after a full-band trapezoid that uses the old state.
     - R2
   * - ``handoff``
     - 65
     - 8,192
     - Four consecutive bands with the same display list, so that one band
       renders while the last drains and a third waits.
     - two bands in flight
   * - ``random_mix``
     - 579
     - 4,096
     - 100 random trapezoids with random loads between them, reserved bits
       filled.
     - general
   * - ``empty``
     - 53
     - 8,192
     - Height 0, wholly above or below the band, clipped to nothing, a band
       with no command, and a band of only empty trapezoids.
     - R4
   * - ``extreme``
     - 311
     - 8,192
     - Slopes and edges of plus and minus 32,768, top 0 or 60,000 with height
       65,535, bands at 8,192, 65,520 and 65,535, tile height 60 and mask
       height 200 past line 65,535.
     - R6
   * - ``err_orphan_edges``
     - 12
     - 2,048
     - ``TRAP_EDGES`` without ``TRAP_TOP``, once and twice in a row.
     - cause 1
   * - ``err_lost_edges``
     - 16
     - 2,048
     - A lost second word followed by a trapezoid, a brush load and a tile
       geometry.
     - cause 2, R7, S2
   * - ``err_lost_edges_band_end``
     - 10
     - 4,096
     - A lost second word followed by ``BAND_END``, then a second band.
     - cause 2, R7, S2
   * - ``err_opcode``
     - 25
     - 2,048
     - Opcodes 0x0 and 0xA to 0xF, one after a pending ``TRAP_TOP``.
     - cause 3
   * - ``err_no_band``
     - 17
     - 4,096
     - Trapezoids before the first band, between bands and after the last.
     - cause 4
   * - ``err_band_sequence``
     - 17
     - 4,096
     - ``BAND_END`` with no band, ``BAND_START`` while a band is open, with and
       without a pending ``TRAP_TOP``.
     - cause 5
   * - ``err_geometry``
     - 135
     - 2,048
     - Tile and mask origins equal to the width or height, each followed by a
       trapezoid drawn with the old geometry.
     - cause 6
   * - ``overlap``
     - 611
     - 4,096
     - One word written by consecutive trapezoids, single-pixel spans on one
       word, spans that meet at a line boundary in the same bank, and 150
       small trapezoids on eight words.
     - interlock
   * - ``workload``
     - 104
     - 8,192
     - A full band with the drain idle, then spans of 64 to 128 words, widths
       that meet the line-boundary conflict, and a full band with tile and
       mask, each with the drain active.
     - R3, throughput

R5 (the clear pass) is shown by every case, since each expects blank
destination after reset, but a reset inside a case cannot be written in the
case format. The core reset between the two words of a trapezoid (R7) and the
register port are therefore left to the testbench's own sequences.
