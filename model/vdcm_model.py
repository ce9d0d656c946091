#!/usr/bin/env python3
import argparse
import os
import sys

NUM_DECODERS = 4
WORD_BITS = 64
MAX_BITS = (23, 160, 160, 160)  # per block: header, Y, Co, Cg
FIRST_FILL = (1, 3, 3, 3)

MODE_TRANSFORM = 0
MODE_BP = 1
MODE_SKIP = 2
MODE_MPP = 3
MODE_NAMES = ('TR', 'BP', 'SKIP', 'MPP', 'INV', 'INV', 'INV', 'INV')

ERROR_MODE = 1
ERROR_OVERFLOW = 2
ERROR_UNDERFLOW = 4

NEUTRAL = (128, 0, 0)
LOW = (0, -256, -256)
HIGH = (255, 255, 255)
GREY = 0x808080
FULLNESS_MIN = -32768
FULLNESS_MAX = 32767
FULLNESS_FLOOR = -1024  # streams stay at or above it after every block


# GEOMETRY

class Geometry:
    def __init__(self, panel_width, panel_height, slice_height, bits_per_pixel, frame_base=0):
        self.panel_width = panel_width
        self.panel_height = panel_height
        self.slice_height = slice_height
        self.bits_per_pixel = bits_per_pixel
        self.frame_base = frame_base

        self.width = panel_width // NUM_DECODERS
        self.height = slice_height
        self.block_cols = self.width // 8
        self.block_rows = self.height // 2
        self.blocks = self.block_cols * self.block_rows
        self.block_bits = bits_per_pixel
        self.stride = -(-self.blocks * self.block_bits // 256)
        self.mux_words = 4 * self.stride
        self.slice_rows = panel_height // slice_height
        self.beats = panel_width * panel_height // 4

    def slice_address(self, row, col):
        return 2 * (self.frame_base + (row * NUM_DECODERS + col) * self.stride)

    def memory_words(self):
        return self.slice_address(self.slice_rows, 0)


# ARITHMETIC

def clip(value, low, high):
    return low if value < low else high if value > high else value


def saturate(value):
    return clip(value, FULLNESS_MIN, FULLNESS_MAX)


def qp_from_fullness(fullness):
    return clip(4 + (fullness >> 5), 0, 15)


def dequantize(level, qp):
    return (level * (4 + (qp & 3)) << (qp >> 2)) >> 2


def mpp_shift(qp):
    return min(qp >> 1, 7)


def mpp_bits(component, qp):
    return (8 if component == 0 else 9) - mpp_shift(qp)


def mpp_value(component, sample, qp):
    shift = mpp_shift(qp)
    value = (sample << shift) + ((1 << (shift - 1)) if shift else 0)
    return value - 256 if component else value


def inverse_horizontal(a, b, c, d):
    e0 = a + c
    e1 = a - c
    e2 = (b >> 1) - d
    e3 = b + (d >> 1)
    return (e0 + e3, e1 + e2, e1 - e2, e0 - e3)


def inverse_transform(coefficients):
    line0 = [0] * 8
    line1 = [0] * 8
    for half in range(2):
        low = inverse_horizontal(*coefficients[4 * half:4 * half + 4])
        high = inverse_horizontal(*coefficients[8 + 4 * half:12 + 4 * half])
        for i in range(4):
            x = 4 * half + i
            line0[x] = low[i] + ((high[i] + 1) >> 1)
            line1[x] = line0[x] - high[i]
    return line0, line1


def ycocg_to_rgb(y, co, cg):
    t = y - (cg >> 1)
    g = cg + t
    b = t - (co >> 1)
    r = b + co
    return (clip(r, 0, 255), clip(g, 0, 255), clip(b, 0, 255))


def rgb_to_ycocg(r, g, b):
    co = r - b
    t = b + (co >> 1)
    cg = g - t
    y = t + (cg >> 1)
    return (y, co, cg)


def pack_rgb(rgb):
    return (rgb[0] << 16) | (rgb[1] << 8) | rgb[2]


# PREDICTION CONTEXT

class SliceSamples:
    """Reconstructed YCoCg samples of the current block row and the line above it."""

    def __init__(self, width):
        self.width = width
        self.current = [[[NEUTRAL[k]] * width for _ in range(2)] for k in range(3)]
        self.above = None

    def next_block_row(self):
        self.above = [list(self.current[k][1]) for k in range(3)]
        self.current = [[[NEUTRAL[k]] * self.width for _ in range(2)] for k in range(3)]

    def left(self, component, line, x):
        if x < 0:
            return NEUTRAL[component]
        return self.current[component][line][x]

    def up(self, component, x):
        if self.above is None or x < 0 or x >= self.width:
            return NEUTRAL[component]
        return self.above[component][x]

    def store(self, component, x0, block):
        self.current[component][0][x0:x0 + 8] = block[0]
        self.current[component][1][x0:x0 + 8] = block[1]


def transform_prediction(samples, component, bx, by):
    x0 = 8 * bx
    if by > 0:
        return [(sum(samples.up(component, x0 + 4 * half + i) for i in range(4)) + 2) >> 2
                for half in range(2)]
    if bx > 0:
        value = (samples.left(component, 0, x0 - 1) + samples.left(component, 1, x0 - 1) + 1) >> 1
        return [value, value]
    return [NEUTRAL[component]] * 2


def bp_source(samples, component, x0, subblock, vector, line, j):
    if vector < 16:
        return samples.left(component, line, x0 - 2 - vector + j)
    return samples.up(component, x0 + 2 * subblock + j + vector - 24)


def bp_prediction(samples, component, bx, vectors):
    x0 = 8 * bx
    prediction = [[0] * 8, [0] * 8]
    for subblock, vector in enumerate(vectors):
        for j in range(2):
            for line in range(2):
                prediction[line][2 * subblock + j] = bp_source(samples, component, x0, subblock, vector, line, j)
    return prediction


def reconstruct(samples, component, bx, by, mode, qp, vectors, levels):
    low, high = LOW[component], HIGH[component]
    if mode == MODE_MPP:
        return [[mpp_value(component, levels[8 * line + x], qp) for x in range(8)] for line in range(2)]
    if mode == MODE_TRANSFORM:
        coefficients = [dequantize(level, qp) for level in levels]
        residual = inverse_transform(coefficients)
        prediction = transform_prediction(samples, component, bx, by)
        return [[clip(prediction[x >> 2] + residual[line][x], low, high) for x in range(8)]
                for line in range(2)]
    prediction = bp_prediction(samples, component, bx, vectors)
    if mode == MODE_SKIP:
        return prediction
    return [[clip(prediction[line][x] + dequantize(levels[8 * line + x], qp), low, high) for x in range(8)]
            for line in range(2)]


def block_rgb(planes):
    return [pack_rgb(ycocg_to_rgb(planes[0][line][x], planes[1][line][x], planes[2][line][x]))
            for line in range(2) for x in range(8)]


# SUBSTREAMS

class Substream:
    def __init__(self):
        self.words = []
        self.position = 0

    def delivered(self):
        return WORD_BITS * len(self.words)

    def fill(self):
        return self.delivered() - self.position

    def read(self, count, limit):
        """Return the next count bits, or None without consuming them when they pass limit."""
        if self.position + count > limit:
            return None
        value = 0
        while count:
            index, offset = divmod(self.position, WORD_BITS)
            take = min(count, WORD_BITS - offset)
            chunk = (self.words[index] >> (WORD_BITS - offset - take)) & ((1 << take) - 1)
            value = (value << take) | chunk
            self.position += take
            count -= take
        return value


def slot_requests(fills, block, blocks):
    if block >= blocks - 1:
        return [0, 0, 0, 0]
    return [max(0, -(-(2 * MAX_BITS[k] - fills[k]) // WORD_BITS)) for k in range(4)]


class Demux:
    """Hands mux words to the substreams in request order until the slice's words run out."""

    def __init__(self, words, substreams):
        self.words = words
        self.substreams = substreams
        self.next = 0
        self.order = []

    def deliver(self, stream, count):
        given = 0
        while given < count and self.next < len(self.words):
            self.substreams[stream].words.append(self.words[self.next])
            self.order.append(stream)
            self.next += 1
            given += 1
        return given


# BLOCK PARSING

def signed(value, width):
    return value - (1 << width) if width and value >= 1 << (width - 1) else value


def parse_groups(stream, limit):
    """Four groups of a 4-bit width and four levels. Levels of a group that fails stay zero."""
    levels = [0] * 16
    for group in range(4):
        width = stream.read(4, limit)
        if width is None:
            return levels, ERROR_UNDERFLOW
        if width >= 10:
            return levels, ERROR_OVERFLOW
        if width:
            packed = stream.read(4 * width, limit)
            if packed is None:
                return levels, ERROR_UNDERFLOW
            mask = (1 << width) - 1
            for i in range(4):
                levels[4 * group + i] = signed((packed >> (width * (3 - i))) & mask, width)
    return levels, 0


def parse_mpp(stream, limit, component, qp):
    width = mpp_bits(component, qp)
    packed = stream.read(16 * width, limit)
    if packed is None:
        return [0] * 16, ERROR_UNDERFLOW
    mask = (1 << width) - 1
    return [(packed >> (width * (15 - i))) & mask for i in range(16)], 0


class BlockRecord:
    __slots__ = ('slice_row', 'slice_col', 'index', 'bx', 'by', 'mode', 'qp', 'vectors', 'error',
                 'levels', 'fills', 'used', 'words', 'fullness', 'pixels', 'skipped')

    def __init__(self, slice_row, slice_col, index, bx, by):
        self.slice_row = slice_row
        self.slice_col = slice_col
        self.index = index
        self.bx = bx
        self.by = by
        self.mode = None
        self.qp = None
        self.vectors = None
        self.error = 0
        self.levels = [[0] * 16 for _ in range(3)]
        self.fills = [0] * 4
        self.used = [0] * 4
        self.words = [0] * 4
        self.fullness = 0
        self.pixels = [GREY] * 16
        self.skipped = False


def parse_block(substreams, limits, qp, record):
    """Parse one block into record. Returns the error mask."""
    header = substreams[0]
    code = header.read(3, limits[0])
    if code is None:
        return ERROR_UNDERFLOW
    record.mode = code
    if code >= 4:
        return ERROR_MODE

    error = 0
    if code in (MODE_BP, MODE_SKIP):
        packed = header.read(20, limits[0])
        if packed is None:
            error |= ERROR_UNDERFLOW
        else:
            record.vectors = [(packed >> (5 * (3 - s))) & 31 for s in range(4)]

    for k in range(3):
        stream = substreams[k + 1]
        if code in (MODE_TRANSFORM, MODE_BP):
            record.levels[k], status = parse_groups(stream, limits[k + 1])
        elif code == MODE_MPP:
            record.levels[k], status = parse_mpp(stream, limits[k + 1], k, qp)
        else:
            status = 0
        error |= status
    return error


# SLICE AND FRAME DECODE

class SliceResult:
    __slots__ = ('row', 'col', 'records', 'mask', 'first_fill', 'order')

    def __init__(self, row, col):
        self.row = row
        self.col = col
        self.records = []
        self.mask = 0
        self.first_fill = [0] * 4
        self.order = []


def decode_slice(mux_words, geometry, slice_row=0, slice_col=0):
    """Decode one slice from its 4*S mux words."""
    result = SliceResult(slice_row, slice_col)
    blocks = geometry.blocks
    substreams = [Substream() for _ in range(4)]
    demux = Demux(mux_words, substreams)
    result.order = demux.order
    result.first_fill = [demux.deliver(k, FIRST_FILL[k]) for k in range(4)]

    samples = SliceSamples(geometry.width)
    fullness = [0]  # F_0
    failed = False

    for index in range(blocks):
        bx = index % geometry.block_cols
        by = index // geometry.block_cols
        if bx == 0 and by > 0:
            samples.next_block_row()
        record = BlockRecord(slice_row, slice_col, index, bx, by)
        result.records.append(record)
        if failed:
            record.skipped = True
            continue

        record.qp = qp_from_fullness(fullness[index - 1] if index else 0)
        fills = [s.fill() for s in substreams]
        record.fills = fills
        limits = [s.delivered() for s in substreams]
        starts = [s.position for s in substreams]

        error = parse_block(substreams, limits, record.qp, record)
        record.used = [substreams[k].position - starts[k] for k in range(4)]

        requests = slot_requests(fills, index, blocks)
        record.words = [demux.deliver(k, requests[k]) for k in range(4)]

        if error:
            record.error = error
            result.mask |= error
            failed = True
            continue

        planes = [reconstruct(samples, k, bx, by, record.mode, record.qp, record.vectors, record.levels[k])
                  for k in range(3)]
        for k in range(3):
            samples.store(k, 8 * bx, planes[k])
        record.pixels = block_rgb(planes)
        fullness.append(saturate(fullness[index] + sum(record.used) - geometry.block_bits))
        record.fullness = fullness[-1]

    return result


def padding_words(result, geometry):
    return geometry.mux_words - len(result.order)


def lowest_fullness(slices):
    """(F, slice row, slice column, block) of the lowest fullness after a decoded block."""
    lowest = (0, None, None, None)
    for result in slices:
        for record in result.records:
            if not record.skipped and not record.error and record.fullness < lowest[0]:
                lowest = (record.fullness, result.row, result.col, record.index)
    return lowest


def slice_mux_words(memory, geometry, row, col):
    address = geometry.slice_address(row, col)
    words = []
    for beat in range(2 * geometry.stride):
        value = memory.get(address + beat, 0)
        words.append(value & ((1 << 64) - 1))
        words.append(value >> 64)
    return words


def frame_beats(slice_pixels, geometry):
    beats = []
    for row in range(geometry.slice_rows):
        for by in range(geometry.block_rows):
            for bx in range(geometry.block_cols):
                for col in range(NUM_DECODERS):
                    pixels = slice_pixels[row][col][by * geometry.block_cols + bx]
                    for first in (0, 4, 8, 12):
                        beat = 0
                        for i in range(4):
                            beat |= pixels[first + i] << (24 * i)
                        beats.append(beat)
    return beats


def decode_frame(memory, geometry):
    """Decode a frame. Returns (so_ beats, sticky error mask, slice results in decode order)."""
    slices = []
    mask = 0
    for row in range(geometry.slice_rows):
        for col in range(NUM_DECODERS):
            result = decode_slice(slice_mux_words(memory, geometry, row, col), geometry, row, col)
            mask |= result.mask
            slices.append(result)
    pixels = [[[r.pixels for r in slices[row * NUM_DECODERS + col].records] for col in range(NUM_DECODERS)]
              for row in range(geometry.slice_rows)]
    return frame_beats(pixels, geometry), mask, slices


# CASE FILES

def read_hex_file(path):
    """$readmemh subset: hex words, // comments and @address lines."""
    values = {}
    address = 0
    with open(path) as handle:
        for line in handle:
            line = line.split('//')[0].strip()
            for token in line.split():
                if token.startswith('@'):
                    address = int(token[1:], 16)
                else:
                    values[address] = int(token.replace('_', ''), 16)
                    address += 1
    return values


def load_case(case):
    if not os.path.exists(case + '.cfg'):
        here = os.path.dirname(os.path.abspath(__file__))
        case = os.path.join(here, '..', 'tests', 'cases', case)
    config = read_hex_file(case + '.cfg')
    geometry = Geometry(config[0], config[1], config[2], config[3], config[4])
    memory = read_hex_file(case + '.mem')
    expected = None
    if os.path.exists(case + '.exp'):
        table = read_hex_file(case + '.exp')
        expected = [table[i] for i in range(len(table))]
    return geometry, memory, config, expected


def format_record(record):
    tag = 'r %d c %d n %d' % (record.slice_row, record.slice_col, record.index)
    if record.skipped:
        head = 'blk %s bx %d by %d skipped' % (tag, record.bx, record.by)
    else:
        mode = '-' if record.mode is None else '%d/%s' % (record.mode, MODE_NAMES[record.mode])
        vectors = ' '.join(str(v) for v in record.vectors) if record.vectors else '- - - -'
        fullness = '-' if record.error else str(record.fullness)
        head = ('blk %s bx %d by %d mode %s qp %d vec %s err %d fill %s used %s words %s F %s' % (
            tag, record.bx, record.by, mode, record.qp, vectors, record.error,
            ' '.join(str(v) for v in record.fills), ' '.join(str(v) for v in record.used),
            ' '.join(str(v) for v in record.words), fullness))
    levels = 'lev %s %s' % (tag, ' '.join(str(v) for k in range(3) for v in record.levels[k]))
    pixels = 'rgb %s %s' % (tag, ' '.join('%06x' % p for p in record.pixels))
    return '\n'.join((head, levels, pixels))


def main():
    parser = argparse.ArgumentParser(description='Decode a test case with the reference model.')
    parser.add_argument('case', help='case name in tests/cases, or a path without extension')
    parser.add_argument('--trace', action='store_true', help='print every block')
    args = parser.parse_args()

    geometry, memory, config, expected = load_case(args.case)
    beats, mask, slices = decode_frame(memory, geometry)

    if args.trace:
        for result in slices:
            print('slice r %d c %d addr 0x%x stride %d blocks %d first %s delivered %d of %d errors %d '
                  'padding %d' % (
                      result.row, result.col, geometry.slice_address(result.row, result.col), geometry.stride,
                      geometry.blocks, ' '.join(str(v) for v in result.first_fill), len(result.order),
                      geometry.mux_words, result.mask, padding_words(result, geometry)))
            for record in result.records:
                print(format_record(record))

    print('decoded %d beats, errors 0x%x' % (len(beats), mask), file=sys.stderr)
    fullness, row, col, index = lowest_fullness(slices)
    where = '' if index is None else ' after slice r %d c %d block %d' % (row, col, index)
    below = ', below the floor of %d' % FULLNESS_FLOOR if fullness < FULLNESS_FLOOR else ''
    print('lowest F %d%s%s' % (fullness, where, below), file=sys.stderr)
    print('padding words by slice %s' % ' '.join(str(padding_words(r, geometry)) for r in slices),
          file=sys.stderr)
    failures = 0
    if config.get(5) is not None and config[5] != mask:
        print('error mask 0x%x, case expects 0x%x' % (mask, config[5]), file=sys.stderr)
        failures += 1
    if expected is not None:
        if len(expected) != len(beats):
            print('%d beats, case expects %d' % (len(beats), len(expected)), file=sys.stderr)
            failures += 1
        mismatches = [i for i in range(min(len(beats), len(expected))) if beats[i] != expected[i]]
        if mismatches:
            i = mismatches[0]
            print('%d beats differ, first at %d: %024x, expected %024x' % (
                len(mismatches), i, beats[i], expected[i]), file=sys.stderr)
            failures += 1
        elif not failures:
            print('matches the expected beats', file=sys.stderr)
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
