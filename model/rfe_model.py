# The model keeps no timing. A band is drained whole when its BAND_END is
# decoded, which gives the same video stream because every band starts blank.

from functools import lru_cache

MASK64 = (1 << 64) - 1

BAND_LINES = 16
BAND_PIXELS = 8192
WORDS_PER_LINE = BAND_PIXELS // 64
BAND_WORDS = BAND_LINES * WORDS_PER_LINE

OP_TRAP_TOP = 0x1
OP_TRAP_EDGES = 0x2
OP_BRUSH = 0x3
OP_TILE_ROW = 0x4
OP_MASK_ROW = 0x5
OP_TILE_GEOMETRY = 0x6
OP_MASK_GEOMETRY = 0x7
OP_BAND_START = 0x8
OP_BAND_END = 0x9

ERR_ORPHAN_EDGES = 1
ERR_LOST_EDGES = 2
ERR_OPCODE = 3
ERR_NO_BAND = 4
ERR_BAND_SEQUENCE = 5
ERR_GEOMETRY = 6

REG_ID = 0x0000
REG_CONTROL = 0x0004
REG_STATUS = 0x0008
REG_IRQ_STATUS = 0x000C
REG_IRQ_ENABLE = 0x0010
REG_ERROR_INFO = 0x0014
REG_BAND_COUNT = 0x0018
REG_TRAP_COUNT = 0x001C
REG_WORD_COUNT = 0x0020

ID_VALUE = 0x52464531

IRQ_BAND_DONE = 0x1
IRQ_CMD_ERROR = 0x2

# the setup product is clamped at plus or minus 2^20 pixels in 16.16
PRODUCT_LIMIT = 1 << 36


class UndefinedState(Exception):
    """A drawn pixel depends on pattern or mask state that was never loaded."""


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def ceil_fixed(value):
    return -((-value) >> 16)


@lru_cache(maxsize=4096)
def _repeated(row, width):
    row &= (1 << width) - 1
    repeated = 0
    for k in range(128 // width + 2):
        repeated |= row << (k * width)
    return repeated


def periodic_window(row, width, phase):
    """64 bits, bit i being column (phase + i) mod width of the row."""
    return (_repeated(row, width) >> phase) & MASK64


def rop3(code, pattern, source, destination):
    result = 0
    for index in range(8):
        if not (code >> index) & 1:
            continue
        term = pattern if index & 4 else ~pattern
        term &= source if index & 2 else ~source
        term &= destination if index & 1 else ~destination
        result |= term
    return result & MASK64


def edge_mask(word, x_start, x_end):
    low = max(x_start - 64 * word, 0)
    high = min(x_end - 64 * word, 64)
    if high <= low:
        return 0
    return ((1 << (high - low)) - 1) << low


# command encoding

def _fixed(value):
    return value & 0xFFFFFFFF


def encode_trap_top(rop, top, height, left_slope=0, right_slope=0, pattern_select=0, mask_select=0):
    word = OP_TRAP_TOP << 124
    word |= (rop & 0xFF) << 116
    word |= (pattern_select & 1) << 115
    word |= (mask_select & 1) << 114
    word |= _fixed(left_slope) << 64
    word |= _fixed(right_slope) << 32
    word |= (top & 0xFFFF) << 16
    word |= height & 0xFFFF
    return word


def encode_trap_edges(left, right):
    return (OP_TRAP_EDGES << 124) | (_fixed(left) << 32) | _fixed(right)


def encode_brush(brush, origin_x=0, origin_y=0):
    word = OP_BRUSH << 124
    word |= (origin_y & 7) << 68
    word |= (origin_x & 7) << 64
    word |= brush & MASK64
    return word


def encode_tile_row(row, bits):
    return (OP_TILE_ROW << 124) | ((row & 0x3F) << 64) | (bits & MASK64)


def encode_mask_row(row, bits):
    return (OP_MASK_ROW << 124) | ((row & 0xFF) << 64) | (bits & MASK64)


def encode_tile_geometry(width, height, origin_x=0, origin_y=0):
    word = OP_TILE_GEOMETRY << 124
    word |= (width - 1) & 0x3F
    word |= ((height - 1) & 0x3F) << 8
    word |= (origin_x & 0x3F) << 32
    word |= (origin_y & 0x3F) << 48
    return word


def encode_mask_geometry(width, height, origin_x=0, origin_y=0):
    word = OP_MASK_GEOMETRY << 124
    word |= (width - 1) & 0x3F
    word |= ((height - 1) & 0xFF) << 8
    word |= (origin_x & 0x3F) << 32
    word |= (origin_y & 0xFF) << 48
    return word


def encode_band_start(top):
    return (OP_BAND_START << 124) | (top & 0xFFFF)


def encode_band_end():
    return OP_BAND_END << 124


def _bits(*ranges):
    mask = 0
    for high, low in ranges:
        mask |= ((1 << (high - low + 1)) - 1) << low
    return mask


# bits below the opcode that no field of the command uses
RESERVED_BITS = {
    OP_TRAP_TOP: _bits((113, 96)),
    OP_TRAP_EDGES: _bits((123, 64)),
    OP_BRUSH: _bits((123, 71), (67, 67)),
    OP_TILE_ROW: _bits((123, 70)),
    OP_MASK_ROW: _bits((123, 72)),
    OP_TILE_GEOMETRY: _bits((123, 54), (47, 38), (31, 14), (7, 6)),
    OP_MASK_GEOMETRY: _bits((123, 56), (47, 38), (31, 16), (7, 6)),
    OP_BAND_START: _bits((123, 16)),
    OP_BAND_END: _bits((123, 0)),
}


class Trapezoid:
    def __init__(self, top_word, edge_word):
        self.rop = field(top_word, 123, 116)
        self.pattern_select = field(top_word, 115, 115)
        self.mask_select = field(top_word, 114, 114)
        self.left_slope = signed32(field(top_word, 95, 64))
        self.right_slope = signed32(field(top_word, 63, 32))
        self.top = field(top_word, 31, 16)
        self.height = field(top_word, 15, 0)
        self.left = signed32(field(edge_word, 63, 32))
        self.right = signed32(field(edge_word, 31, 0))

    def lines(self, band_top):
        first = max(self.top, band_top)
        last = min(self.top + self.height - 1, band_top + BAND_LINES - 1)
        if self.height == 0 or first > last:
            return range(0)
        return range(first, last + 1)

    def span(self, y):
        """Covered pixels [x_start, x_end) of page line y, or None when empty."""
        left = self.left + (y - self.top) * self.left_slope
        right = self.right + (y - self.top) * self.right_slope
        x_start = min(max(ceil_fixed(left), 0), BAND_PIXELS)
        x_end = min(max(ceil_fixed(right), 0), BAND_PIXELS)
        if x_start >= x_end:
            return None
        return x_start, x_end

    def clamped_span(self, y, band_top):
        """The same span as the block forms it, with the setup product clamped."""
        first = max(self.top, band_top)
        bounds = []
        for edge, slope in ((self.left, self.left_slope), (self.right, self.right_slope)):
            product = (first - self.top) * slope
            product = max(-PRODUCT_LIMIT, min(PRODUCT_LIMIT, product))
            accumulator = edge + product + (y - first) * slope
            assert -(1 << 37) <= accumulator < (1 << 37)
            bounds.append(min(max(ceil_fixed(accumulator), 0), BAND_PIXELS))
        if bounds[0] >= bounds[1]:
            return None
        return tuple(bounds)


class RfeModel:
    def __init__(self, trace=False):
        self.trace = trace
        self.reset()

    def reset(self):
        self.buffers = [[0] * BAND_WORDS, [0] * BAND_WORDS]
        self.brush = None
        self.brush_origin = (0, 0)
        self.tile_rows = [None] * 64
        self.mask_rows = [None] * 256
        self.tile_geometry = None
        self.mask_geometry = None
        self.pending_top = None
        self.band_open = False
        self.band_top = 0
        self.next_buffer = 0
        self.current_buffer = 0
        self.bands = []
        self.control = 0
        self.irq_status = 0
        self.irq_enable = 0
        self.error_cause = 0
        self.error_opcode = 0
        self.error_count = 0
        self.band_count = 0
        self.trap_count = 0
        self.word_count = 0
        self.errors = []
        self.combinations = []

    # command decode

    def feed(self, word):
        opcode = field(word, 127, 124)

        if self.pending_top is not None:
            if opcode == OP_TRAP_EDGES:
                top_word = self.pending_top
                self.pending_top = None
                self._trapezoid(top_word, word)
                return
            self.pending_top = None
            self._error(ERR_LOST_EDGES, OP_TRAP_TOP)

        if opcode == OP_TRAP_TOP:
            self.pending_top = word
        elif opcode == OP_TRAP_EDGES:
            self._error(ERR_ORPHAN_EDGES, opcode)
        elif opcode == OP_BRUSH:
            self.brush = field(word, 63, 0)
            self.brush_origin = (field(word, 66, 64), field(word, 70, 68))
        elif opcode == OP_TILE_ROW:
            self.tile_rows[field(word, 69, 64)] = field(word, 63, 0)
        elif opcode == OP_MASK_ROW:
            self.mask_rows[field(word, 71, 64)] = field(word, 63, 0)
        elif opcode == OP_TILE_GEOMETRY:
            geometry = (field(word, 5, 0) + 1, field(word, 13, 8) + 1, field(word, 37, 32), field(word, 53, 48))
            self._geometry(word, geometry, "tile")
        elif opcode == OP_MASK_GEOMETRY:
            geometry = (field(word, 5, 0) + 1, field(word, 15, 8) + 1, field(word, 37, 32), field(word, 55, 48))
            self._geometry(word, geometry, "mask")
        elif opcode == OP_BAND_START:
            if self.band_open:
                self._error(ERR_BAND_SEQUENCE, opcode)
            else:
                self.band_open = True
                self.band_top = field(word, 15, 0)
                self.current_buffer = self.next_buffer
                self.next_buffer ^= 1
        elif opcode == OP_BAND_END:
            if not self.band_open:
                self._error(ERR_BAND_SEQUENCE, opcode)
            else:
                self.band_open = False
                self._drain(self.current_buffer)
        else:
            self._error(ERR_OPCODE, opcode)

    def feed_all(self, words):
        for word in words:
            self.feed(word)

    def _geometry(self, word, geometry, name):
        width, height, origin_x, origin_y = geometry
        if origin_x >= width or origin_y >= height:
            self._error(ERR_GEOMETRY, field(word, 127, 124))
        elif name == "tile":
            self.tile_geometry = geometry
        else:
            self.mask_geometry = geometry

    def _error(self, cause, opcode):
        self.error_cause = cause
        self.error_opcode = opcode
        self.error_count = min(self.error_count + 1, 0xFFFF)
        self.irq_status |= IRQ_CMD_ERROR
        self.errors.append((cause, opcode))

    # rendering

    def _trapezoid(self, top_word, edge_word):
        # the whole trapezoid is dropped, and TRAP_EDGES is the word recorded
        if not self.band_open:
            self._error(ERR_NO_BAND, OP_TRAP_EDGES)
            return
        self.trap_count = (self.trap_count + 1) & 0xFFFFFFFF
        trapezoid = Trapezoid(top_word, edge_word)
        seen = set()
        for y in trapezoid.lines(self.band_top):
            span = trapezoid.span(y)
            if self.trace:
                assert span == trapezoid.clamped_span(y, self.band_top), "clamped setup product changed a span"
            if span is not None:
                self._render_span(trapezoid, y, span, seen)
        if self.trace:
            self.combinations.append(seen)

    def _pattern_row(self, trapezoid, y):
        if trapezoid.pattern_select == 0:
            if self.brush is None:
                raise UndefinedState("brush used before it was loaded")
            origin_x, origin_y = self.brush_origin
            row = (self.brush >> (8 * ((y - origin_y) % 8))) & 0xFF
            return row, 8, origin_x
        if self.tile_geometry is None:
            raise UndefinedState("tile used before its geometry was loaded")
        width, height, origin_x, origin_y = self.tile_geometry
        index = (y - origin_y) % height
        if self.tile_rows[index] is None:
            raise UndefinedState(f"tile row {index} used before it was loaded")
        return self.tile_rows[index], width, origin_x

    def _mask_row(self, trapezoid, y):
        if trapezoid.mask_select == 0:
            return None
        if self.mask_geometry is None:
            raise UndefinedState("mask used before its geometry was loaded")
        width, height, origin_x, origin_y = self.mask_geometry
        index = (y - origin_y) % height
        if self.mask_rows[index] is None:
            raise UndefinedState(f"mask row {index} used before it was loaded")
        return self.mask_rows[index], width, origin_x

    def _render_span(self, trapezoid, y, span, seen):
        x_start, x_end = span
        line = y - self.band_top
        buffer = self.buffers[self.current_buffer]
        pattern_row, pattern_width, pattern_origin = self._pattern_row(trapezoid, y)
        mask = self._mask_row(trapezoid, y)

        for word in range(x_start // 64, (x_end - 1) // 64 + 1):
            pattern = periodic_window(pattern_row, pattern_width, (64 * word - pattern_origin) % pattern_width)
            if mask is None:
                source = MASK64
            else:
                mask_bits, mask_width, mask_origin = mask
                source = periodic_window(mask_bits, mask_width, (64 * word - mask_origin) % mask_width)
            address = line * WORDS_PER_LINE + word
            destination = buffer[address]
            covered = edge_mask(word, x_start, x_end)
            result = rop3(trapezoid.rop, pattern, source, destination)
            buffer[address] = (destination & ~covered & MASK64) | (result & covered)
            self.word_count = (self.word_count + 1) & 0xFFFFFFFF

            if self.trace:
                for index in range(8):
                    term = pattern if index & 4 else ~pattern
                    term &= source if index & 2 else ~source
                    term &= destination if index & 1 else ~destination
                    if term & covered:
                        seen.add(index)

    def _drain(self, buffer_index):
        self.bands.append(list(self.buffers[buffer_index]))
        self.buffers[buffer_index] = [0] * BAND_WORDS
        self.band_count = (self.band_count + 1) & 0xFFFFFFFF
        self.irq_status |= IRQ_BAND_DONE

    # outputs

    def drained_bands(self):
        return self.bands

    def video_words(self):
        """Expected video words, bit 64 being vid_last."""
        words = []
        for band in self.bands:
            words.extend(band[:-1])
            words.append(band[-1] | (1 << 64))
        return words

    @property
    def error_info(self):
        return (self.error_count << 16) | (self.error_opcode << 4) | self.error_cause

    def status(self):
        value = 0
        if self.band_open:
            value |= 1 << 2
        for index in range(2):
            if not (self.band_open and self.current_buffer == index):
                value |= 1 << (4 + index)
        value |= self.current_buffer << 6
        return value

    def read(self, address):
        registers = {
            REG_ID: ID_VALUE,
            REG_CONTROL: self.control,
            REG_STATUS: self.status(),
            REG_IRQ_STATUS: self.irq_status,
            REG_IRQ_ENABLE: self.irq_enable,
            REG_ERROR_INFO: self.error_info,
            REG_BAND_COUNT: self.band_count,
            REG_TRAP_COUNT: self.trap_count,
            REG_WORD_COUNT: self.word_count,
        }
        return registers.get(address, 0)

    def write(self, address, value):
        if address == REG_CONTROL:
            self.control = value & 0x3
        elif address == REG_IRQ_STATUS:
            self.irq_status &= ~value & 0x3
        elif address == REG_IRQ_ENABLE:
            self.irq_enable = value & 0x3

    @property
    def irq(self):
        return bool(self.irq_status & self.irq_enable)

    def case_registers(self):
        """ERROR_INFO, BAND_COUNT, TRAP_COUNT, WORD_COUNT and IRQ_STATUS."""
        return [self.error_info, self.band_count, self.trap_count, self.word_count, self.irq_status]
