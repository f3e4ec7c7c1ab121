import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import rfe_model as rfe  # noqa: E402
from rfe_model import (  # noqa: E402
    MASK64,
    encode_band_end,
    encode_band_start,
    encode_brush,
    encode_mask_geometry,
    encode_mask_row,
    encode_tile_geometry,
    encode_tile_row,
    encode_trap_edges,
    encode_trap_top,
)

ONE = 1 << 16


def trap(rop, top, height, left, right, left_slope=0, right_slope=0, pattern=0, mask=0):
    return [
        encode_trap_top(rop, top, height, left_slope, right_slope, pattern, mask),
        encode_trap_edges(left, right),
    ]


def run(words):
    model = rfe.RfeModel(trace=True)
    model.feed_all(words)
    return model


def line_bits(band, line):
    value = 0
    for word in range(128):
        value |= band[line * 128 + word] << (64 * word)
    return value


def run_bits(x_start, x_end):
    return ((1 << (x_end - x_start)) - 1) << x_start


def one_band(commands, band_top=0, brush=MASK64):
    return [encode_brush(brush), encode_band_start(band_top)] + commands + [encode_band_end()]


# geometry

def test_one_rectangle():
    model = run(one_band(trap(0xF0, 2, 4, 100 * ONE, 300 * ONE)))
    band = model.drained_bands()[0]
    for line in range(16):
        for word in range(128):
            expected = 0
            if 2 <= line < 6:
                expected = {1: MASK64 << 36 & MASK64, 2: MASK64, 3: MASK64, 4: (1 << 44) - 1}.get(word, 0)
            assert band[line * 128 + word] == expected, (line, word)
    assert model.case_registers() == [0, 1, 1, 16, rfe.IRQ_BAND_DONE]


def test_video_words():
    model = run(one_band([]) + one_band(trap(0xFF, 16, 1, 0, 64 * ONE), band_top=16))
    video = model.video_words()
    assert len(video) == 4096
    assert [index for index, word in enumerate(video) if word >> 64] == [2047, 4095]
    assert video[2048] == MASK64
    assert model.band_count == 2


def test_sloped_edge():
    # left edge 0.5 + 1.25 y, right edge fixed at 10
    model = run(one_band(trap(0xF0, 0, 16, ONE // 2, 10 * ONE, 5 * ONE // 4, 0)))
    band = model.drained_bands()[0]
    starts = [1, 2, 3, 5, 6, 7, 8]
    for line in range(16):
        expected = run_bits(starts[line], 10) if line < len(starts) else 0
        assert line_bits(band, line) == expected, line
    assert model.word_count == 7


def test_ceil_at_exact_integers():
    commands = []
    commands += trap(0xF0, 0, 1, 5 * ONE, 9 * ONE)
    commands += trap(0xF0, 1, 1, 5 * ONE + 1, 9 * ONE + 1)
    commands += trap(0xF0, 2, 1, 5 * ONE - 1, 9 * ONE - 1)
    commands += trap(0xF0, 3, 1, -1, 1)
    commands += trap(0xF0, 4, 1, 7 * ONE, 7 * ONE + 1)
    commands += trap(0xF0, 5, 1, 7 * ONE, 7 * ONE)
    band = run(one_band(commands)).drained_bands()[0]
    assert line_bits(band, 0) == run_bits(5, 9)
    assert line_bits(band, 1) == run_bits(6, 10)
    assert line_bits(band, 2) == run_bits(5, 9)
    assert line_bits(band, 3) == run_bits(0, 1)
    assert line_bits(band, 4) == run_bits(7, 8)
    assert line_bits(band, 5) == 0


def test_clipping_at_0_and_8192():
    commands = []
    commands += trap(0xF0, 0, 1, -100 * ONE, 50 * ONE)
    commands += trap(0xF0, 1, 1, 8100 * ONE, 9000 * ONE)
    commands += trap(0xF0, 2, 1, 8192 * ONE, 9000 * ONE)
    commands += trap(0xF0, 3, 1, -9000 * ONE, 0)
    commands += trap(0xF0, 4, 1, 8191 * ONE, 8192 * ONE)
    commands += trap(0xF0, 5, 1, -0x80000000, 0x7FFFFFFF)
    model = run(one_band(commands))
    band = model.drained_bands()[0]
    assert line_bits(band, 0) == run_bits(0, 50)
    assert line_bits(band, 1) == run_bits(8100, 8192)
    assert line_bits(band, 2) == 0
    assert line_bits(band, 3) == 0
    assert line_bits(band, 4) == 1 << 8191
    assert line_bits(band, 5) == run_bits(0, 8192)
    assert model.word_count == 1 + 2 + 1 + 128
    assert model.trap_count == 6


def test_lines_outside_band_and_zero_height():
    commands = []
    commands += trap(0xF0, 100, 12, 0, 100 * ONE)
    commands += trap(0xF0, 112, 0, 0, 100 * ONE)
    commands += trap(0xF0, 128, 4, 0, 100 * ONE)
    commands += trap(0xF0, 100, 13, 200 * ONE, 300 * ONE)
    model = run(one_band(commands, band_top=112))
    band = model.drained_bands()[0]
    assert line_bits(band, 0) == run_bits(200, 300)
    assert sum(1 for word in band if word) == 2
    assert model.trap_count == 4


def test_review_saturation_case():
    # top 0, height 65535, left 100.0 slope +4.0, band at 8192: the left edge
    # is at 32868 on the first band line, far right of the band
    words = trap(0xF0, 0, 65535, 100 * ONE, 400 * ONE, 4 * ONE, 4 * ONE)
    model = run(one_band(words, band_top=8192))
    assert not any(model.drained_bands()[0])
    assert model.word_count == 0
    assert model.trap_count == 1

    edges = rfe.Trapezoid(words[0], words[1])
    for y in range(8192, 8208):
        assert edges.span(y) is None
        assert edges.clamped_span(y, 8192) is None


def test_clamped_product_keeps_spans():
    rng = random.Random(1)
    extremes = [-0x80000000, 0x7FFFFFFF, -0x7FFFFFFF, 0x7FFFFFFE, 0, 1, -1, 4 * ONE]
    for index in range(3000):
        band_top = rng.choice([0, 8192, 65520, 65535, rng.randrange(65536)])
        top = rng.choice([0, 60000, 65535, band_top, rng.randrange(65536)])
        height = rng.choice([1, 16, 65535, rng.randrange(65536)])
        values = [rng.choice(extremes + [rng.randrange(-0x80000000, 0x80000000)]) for _ in range(4)]
        edges = rfe.Trapezoid(encode_trap_top(0xF0, top, height, values[0], values[1]), encode_trap_edges(values[2], values[3]))
        for y in edges.lines(band_top):
            assert edges.span(y) == edges.clamped_span(y, band_top)


def test_bottom_line_beyond_16_bits():
    model = run(one_band(trap(0xF0, 60000, 65535, 0, 64 * ONE), band_top=65535))
    band = model.drained_bands()[0]
    assert [line for line in range(16) if line_bits(band, line)] == list(range(16))

    model = run(one_band(trap(0xF0, 0, 65535, 0, 64 * ONE), band_top=65520))
    band = model.drained_bands()[0]
    assert [line for line in range(16) if line_bits(band, line)] == list(range(15))


# pixel rule

@pytest.mark.parametrize("code, expression", [
    (0xF0, lambda p, s, d: p),
    (0xCC, lambda p, s, d: s),
    (0xAA, lambda p, s, d: d),
    (0x0F, lambda p, s, d: ~p),
    (0x33, lambda p, s, d: ~s),
    (0x55, lambda p, s, d: ~d),
    (0x00, lambda p, s, d: 0),
    (0xFF, lambda p, s, d: -1),
    (0x5A, lambda p, s, d: p ^ d),
    (0x66, lambda p, s, d: s ^ d),
    (0x3C, lambda p, s, d: p ^ s),
    (0xC0, lambda p, s, d: p & s),
    (0x88, lambda p, s, d: s & d),
    (0xEE, lambda p, s, d: s | d),
    (0xFA, lambda p, s, d: p | d),
    (0xE2, lambda p, s, d: (s & p) | (~s & d)),
])
def test_rop3_identities(code, expression):
    rng = random.Random(code)
    for index in range(50):
        pattern, source, destination = (rng.getrandbits(64) for _ in range(3))
        expected = expression(pattern, source, destination) & MASK64
        assert rfe.rop3(code, pattern, source, destination) == expected


def test_rop3_through_the_band():
    # destination from the tile, pattern from the brush, source from the mask
    brush = 0x0123456789ABCDEF
    words = [
        encode_brush(brush, 3, 5),
        encode_tile_geometry(5, 1, 0, 0),
        encode_tile_row(0, 0b10110),
        encode_mask_geometry(3, 1, 1, 0),
        encode_mask_row(0, 0b011),
        encode_band_start(0),
    ]
    words += trap(0xF0, 0, 1, 0, 64 * ONE, pattern=1)
    words += trap(0xE2, 0, 1, 0, 64 * ONE, mask=1)
    words += [encode_band_end()]
    band = run(words).drained_bands()[0]
    for x in range(64):
        p = (brush >> (((0 - 5) % 8) * 8 + (x - 3) % 8)) & 1
        s = (0b011 >> ((x - 1) % 3)) & 1
        d = (0b10110 >> (x % 5)) & 1
        assert (band[0] >> x) & 1 == (0xE2 >> (4 * p + 2 * s + d)) & 1, x


def test_brush_phase():
    brush = 0x8040201008040201 ^ 0x00000000000000F0
    for origin_x in range(8):
        for origin_y in range(8):
            words = one_band(trap(0xF0, 3, 8, 5 * ONE, 100 * ONE), band_top=3)
            words[0] = encode_brush(brush, origin_x, origin_y)
            band = run(words).drained_bands()[0]
            for line in range(8):
                y = 3 + line
                bits = line_bits(band, line)
                for x in range(5, 100):
                    expected = (brush >> (((y - origin_y) % 8) * 8 + (x - origin_x) % 8)) & 1
                    assert (bits >> x) & 1 == expected


def test_mask_width_24_phase():
    # a 24-wide mask over x 0 to 191: word 1 starts at column 16, word 2 at 8
    row = 0xABCDEF
    words = [
        encode_brush(MASK64),
        encode_mask_geometry(24, 1, 0, 0),
        encode_mask_row(0, row),
        encode_band_start(0),
    ] + trap(0xCC, 0, 1, 0, 192 * ONE, mask=1) + [encode_band_end()]
    band = run(words).drained_bands()[0]
    repeated = rfe.periodic_window(row, 24, 0)
    assert band[0] == repeated
    assert band[1] == rfe.periodic_window(row, 24, 16)
    assert band[2] == rfe.periodic_window(row, 24, 8)
    assert band[1] & 0xFF == (row >> 16) & 0xFF


def test_mask_height_256_rows():
    words = [encode_brush(MASK64), encode_mask_geometry(64, 256, 0, 250)]
    words += [encode_mask_row(row, row * 0x0101010101010101) for row in range(256)]
    words += [encode_band_start(496)] + trap(0xCC, 496, 16, 0, 64 * ONE, mask=1) + [encode_band_end()]
    band = run(words).drained_bands()[0]
    rows = [(496 + line - 250) % 256 for line in range(16)]
    assert rows[0] == 246 and rows[10] == 0
    assert [band[line * 128] for line in range(16)] == [row * 0x0101010101010101 for row in rows]


def naive_render(commands):
    """Per-pixel form of the pixel rule for loads, bands and trapezoids."""
    state = {"tile": [0] * 64, "mask": [0] * 256}
    bands = []
    pending = None
    band_top = None
    pixels = None
    for word in commands:
        opcode = word >> 124
        if opcode == rfe.OP_TRAP_TOP:
            pending = word
        elif opcode == rfe.OP_TRAP_EDGES:
            edges = rfe.Trapezoid(pending, word)
            for y in range(band_top, band_top + 16):
                if not edges.top <= y < edges.top + edges.height:
                    continue
                left = edges.left + (y - edges.top) * edges.left_slope
                right = edges.right + (y - edges.top) * edges.right_slope
                x_start = -(-left // ONE)
                x_end = -(-right // ONE)
                for x in range(max(x_start, 0), min(x_end, 8192)):
                    if edges.pattern_select:
                        width, height, origin_x, origin_y = state["tile_geometry"]
                        p = (state["tile"][(y - origin_y) % height] >> ((x - origin_x) % width)) & 1
                    else:
                        brush, origin_x, origin_y = state["brush"]
                        p = (brush >> (((y - origin_y) % 8) * 8 + (x - origin_x) % 8)) & 1
                    s = 1
                    if edges.mask_select:
                        width, height, origin_x, origin_y = state["mask_geometry"]
                        s = (state["mask"][(y - origin_y) % height] >> ((x - origin_x) % width)) & 1
                    d = pixels[y - band_top][x]
                    pixels[y - band_top][x] = (edges.rop >> (4 * p + 2 * s + d)) & 1
        elif opcode == rfe.OP_BRUSH:
            state["brush"] = (word & MASK64, (word >> 64) & 7, (word >> 68) & 7)
        elif opcode == rfe.OP_TILE_ROW:
            state["tile"][(word >> 64) & 63] = word & MASK64
        elif opcode == rfe.OP_MASK_ROW:
            state["mask"][(word >> 64) & 255] = word & MASK64
        elif opcode == rfe.OP_TILE_GEOMETRY:
            state["tile_geometry"] = ((word & 63) + 1, ((word >> 8) & 63) + 1, (word >> 32) & 63, (word >> 48) & 63)
        elif opcode == rfe.OP_MASK_GEOMETRY:
            state["mask_geometry"] = ((word & 63) + 1, ((word >> 8) & 255) + 1, (word >> 32) & 63, (word >> 48) & 255)
        elif opcode == rfe.OP_BAND_START:
            band_top = word & 0xFFFF
            pixels = [[0] * 8192 for _ in range(16)]
        elif opcode == rfe.OP_BAND_END:
            bands.append(pixels)
    return bands


def test_against_per_pixel_rule():
    rng = random.Random(7)
    for trial in range(4):
        tile_width, tile_height = rng.randrange(1, 65), rng.randrange(1, 65)
        mask_width, mask_height = rng.randrange(1, 65), rng.randrange(1, 257)
        words = [
            encode_brush(rng.getrandbits(64), rng.randrange(8), rng.randrange(8)),
            encode_tile_geometry(tile_width, tile_height, rng.randrange(tile_width), rng.randrange(tile_height)),
            encode_mask_geometry(mask_width, mask_height, rng.randrange(mask_width), rng.randrange(mask_height)),
        ]
        words += [encode_tile_row(row, rng.getrandbits(64)) for row in range(64)]
        words += [encode_mask_row(row, rng.getrandbits(64)) for row in range(256)]
        band_top = rng.randrange(65536)
        words.append(encode_band_start(band_top))
        for index in range(12):
            left = rng.randrange(-50 * ONE, 1200 * ONE)
            words += trap(rng.randrange(256), band_top + rng.randrange(-10, 16), rng.randrange(0, 20),
                          left, left + rng.randrange(-ONE, 500 * ONE),
                          rng.randrange(-40 * ONE, 40 * ONE), rng.randrange(-40 * ONE, 40 * ONE),
                          rng.randrange(2), rng.randrange(2))
        words.append(encode_band_end())
        band = run(words).drained_bands()[0]
        expected = naive_render(words)[0]
        for line in range(16):
            bits = line_bits(band, line)
            assert [(bits >> x) & 1 for x in range(8192)] == expected[line], (trial, line)


def test_word_count_counts_partial_words():
    model = run(one_band(trap(0xAA, 0, 2, 63 * ONE, 129 * ONE)))
    assert model.word_count == 6
    assert not any(model.drained_bands()[0])


def test_undefined_state_is_refused():
    with pytest.raises(rfe.UndefinedState):
        run([encode_band_start(0)] + trap(0xF0, 0, 1, 0, ONE))
    with pytest.raises(rfe.UndefinedState):
        run([encode_brush(0), encode_tile_geometry(4, 4), encode_tile_row(0, 1), encode_band_start(0)]
            + trap(0xF0, 0, 2, 0, ONE, pattern=1))
    model = run([encode_band_start(0)] + trap(0xF0, 0, 0, 0, ONE) + [encode_band_end()])
    assert model.trap_count == 1


# command errors

def error_info(count, opcode, cause):
    return (count << 16) | (opcode << 4) | cause


def test_orphan_edges():
    model = run(one_band([encode_trap_edges(0, 64 * ONE)]))
    assert model.error_info == error_info(1, rfe.OP_TRAP_EDGES, rfe.ERR_ORPHAN_EDGES)
    assert model.irq_status == rfe.IRQ_BAND_DONE | rfe.IRQ_CMD_ERROR
    assert model.trap_count == 0
    assert not any(model.drained_bands()[0])


def test_lost_edges_before_a_trapezoid():
    words = [encode_trap_top(0xFF, 0, 16)] + trap(0xF0, 0, 1, 0, 64 * ONE)
    model = run(one_band(words))
    assert model.error_info == error_info(1, rfe.OP_TRAP_TOP, rfe.ERR_LOST_EDGES)
    assert model.trap_count == 1
    band = model.drained_bands()[0]
    assert band[0] == MASK64 and sum(1 for word in band if word) == 1


def test_lost_edges_before_band_end():
    model = run(one_band([encode_trap_top(0xFF, 0, 16)]))
    assert model.error_info == error_info(1, rfe.OP_TRAP_TOP, rfe.ERR_LOST_EDGES)
    assert model.band_count == 1
    assert not model.band_open


def test_lost_edges_then_reserved_opcode():
    model = run(one_band([encode_trap_top(0xFF, 0, 16), 0xC << 124]))
    assert model.errors == [(rfe.ERR_LOST_EDGES, rfe.OP_TRAP_TOP), (rfe.ERR_OPCODE, 0xC)]
    assert model.error_info == error_info(2, 0xC, rfe.ERR_OPCODE)


@pytest.mark.parametrize("opcode", [0x0, 0xA, 0xB, 0xC, 0xD, 0xE, 0xF])
def test_reserved_opcodes(opcode):
    model = run(one_band([(opcode << 124) | 0x1234]))
    assert model.error_info == error_info(1, opcode, rfe.ERR_OPCODE)


def test_trapezoid_without_band():
    model = run([encode_brush(MASK64)] + trap(0xF0, 0, 1, 0, ONE) + one_band([]))
    assert model.error_info == error_info(1, rfe.OP_TRAP_EDGES, rfe.ERR_NO_BAND)
    assert model.trap_count == 0 and model.word_count == 0


def test_band_sequence():
    model = run([encode_band_end()])
    assert model.error_info == error_info(1, rfe.OP_BAND_END, rfe.ERR_BAND_SEQUENCE)
    model = run([encode_brush(MASK64), encode_band_start(0), encode_band_start(16)]
                + trap(0xF0, 0, 1, 0, ONE) + [encode_band_end()])
    assert model.error_info == error_info(1, rfe.OP_BAND_START, rfe.ERR_BAND_SEQUENCE)
    assert model.drained_bands()[0][0] == 1


def test_geometry_origin_out_of_range():
    row = 0b1011
    words = [encode_brush(MASK64), encode_tile_geometry(4, 1, 1, 0), encode_tile_row(0, row)]
    words += [encode_tile_geometry(4, 1, 4, 0), encode_tile_geometry(4, 1, 0, 1)]
    model = run(one_band(words + trap(0xF0, 0, 1, 0, 8 * ONE, pattern=1)))
    assert model.error_info == error_info(2, rfe.OP_TILE_GEOMETRY, rfe.ERR_GEOMETRY)
    assert model.tile_geometry == (4, 1, 1, 0)
    assert model.drained_bands()[0][0] == rfe.periodic_window(row, 4, 3) & 0xFF

    model = run([encode_mask_geometry(64, 256, 63, 255), encode_mask_geometry(1, 1, 0, 1)] + one_band([]))
    assert model.error_info == error_info(1, rfe.OP_MASK_GEOMETRY, rfe.ERR_GEOMETRY)
    assert model.mask_geometry == (64, 256, 63, 255)


def test_error_count_saturates():
    model = rfe.RfeModel()
    for index in range(65540):
        model.feed(encode_trap_edges(0, 0))
    assert model.error_info == error_info(0xFFFF, rfe.OP_TRAP_EDGES, rfe.ERR_ORPHAN_EDGES)


def test_reserved_bits_are_ignored():
    rng = random.Random(3)
    plain = one_band(trap(0x5A, 0, 16, 7 * ONE, 900 * ONE, ONE, 3 * ONE)
                     + [encode_mask_geometry(9, 3, 2, 1)] + [encode_mask_row(row, row + 5) for row in range(3)]
                     + trap(0xC6, 0, 16, 1000 * ONE, 2000 * ONE, mask=1), brush=0x1234567890ABCDEF)
    noisy = [word | (rng.getrandbits(124) & rfe.RESERVED_BITS[word >> 124]) for word in plain]
    assert noisy != plain
    assert run(noisy).video_words() == run(plain).video_words()


# registers

def test_register_reads():
    model = run(one_band([]) + [encode_band_start(16)])
    assert model.read(rfe.REG_ID) == 0x52464531
    assert model.read(rfe.REG_STATUS) == (1 << 2) | (1 << 4) | (1 << 6)
    assert model.read(0x24) == 0 and model.read(0x2) == 0
    model.write(rfe.REG_IRQ_ENABLE, 1)
    assert model.irq
    model.write(rfe.REG_IRQ_STATUS, 1)
    assert model.read(rfe.REG_IRQ_STATUS) == 0 and not model.irq
