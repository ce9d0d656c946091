#!/usr/bin/env python3
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vdcm_model as vm  # noqa: E402

FALLBACK_TRANSFORM = (3, 16, 16, 16)  # transform, every group width 0
FALLBACK_SKIP = (23, 0, 0, 0)
THRESHOLDS = (0, 1, 2, 3, 5, 8, 12, 20, 32, 64)
INVALID_CODE = 5
OVERFLOW_WIDTH = 12
WIDTH_MAX = 9


class EncoderError(Exception):
    pass


# LEVEL CODING

def level_width(level):
    if level == 0:
        return 0
    return (level if level > 0 else ~level).bit_length() + 1


def group_widths(levels):
    return [max(level_width(v) for v in levels[4 * g:4 * g + 4]) for g in range(4)]


def groups_cost(levels):
    return sum(4 + 4 * w for w in group_widths(levels))


def groups_bits(levels, widths=None):
    bits = []
    for group, width in enumerate(widths or group_widths(levels)):
        bits.append(format(width, '04b'))
        for v in levels[4 * group:4 * group + 4]:
            if width:
                bits.append(format(v & ((1 << width) - 1), '0%db' % width))
    return ''.join(bits)


def mpp_bits_string(component, samples, qp):
    width = vm.mpp_bits(component, qp)
    return ''.join(format(s, '0%db' % width) for s in samples)


# FORWARD TRANSFORM AND QUANTIZATION

def forward_horizontal(x0, x1, x2, x3):
    # Exact inverse of the decoder's horizontal stage, whose basis vectors are orthogonal.
    return ((x0 + x1 + x2 + x3) / 4.0,
            (2 * x0 + x1 - x2 - 2 * x3) / 5.0,
            (x0 - x1 - x2 + x3) / 4.0,
            (x0 - 2 * x1 + 2 * x2 - x3) / 5.0)


def forward_transform(line0, line1):
    coefficients = [0.0] * 16
    for half in range(2):
        low = []
        high = []
        for i in range(4):
            x = 4 * half + i
            hi = line0[x] - line1[x]
            low.append(line0[x] - ((hi + 1) >> 1))
            high.append(hi)
        coefficients[4 * half:4 * half + 4] = forward_horizontal(*low)
        coefficients[8 + 4 * half:12 + 4 * half] = forward_horizontal(*high)
    return coefficients


def quantize(value, qp):
    step = (4 + (qp & 3)) << (qp >> 2)
    guess = int(round(value * 4.0 / step))
    best = None
    for level in (guess - 1, guess, guess + 1):
        level = vm.clip(level, -256, 255)
        error = abs(vm.dequantize(level, qp) - value)
        if best is None or error < best[0] or (error == best[0] and abs(level) < abs(best[1])):
            best = (error, level)
    return best[1]


def threshold_variants(levels3):
    seen = set()
    variants = []
    for limit in THRESHOLDS:
        variant = tuple(tuple(v if abs(v) > limit else 0 for v in levels) for levels in levels3)
        if variant not in seen:
            seen.add(variant)
            variants.append(variant)
    zero = ((0,) * 16,) * 3
    if zero not in seen:
        variants.append(zero)
    return variants


# DEMUX SIMULATION

def advance(fills, delivered, used, index, blocks, total):
    """One slot of the decoder's request rule, cap included. None when the block underflows."""
    for k in range(4):
        if used[k] > fills[k]:
            return None
    requests = vm.slot_requests(fills, index, blocks)
    fills = [fills[k] - used[k] for k in range(4)]
    words = [0, 0, 0, 0]
    for k in range(4):
        given = min(requests[k], total - delivered)
        delivered += given
        words[k] = given
        fills[k] += vm.WORD_BITS * given
    return fills, delivered, words


def fallback_completes(fills, delivered, index, blocks, total, prefer_skip):
    order = (FALLBACK_SKIP, FALLBACK_TRANSFORM) if prefer_skip else (FALLBACK_TRANSFORM, FALLBACK_SKIP)
    for n in range(index, blocks):
        for used in order:
            if all(used[k] <= fills[k] for k in range(4)):
                break
        else:
            return False
        fills, delivered, _ = advance(fills, delivered, used, n, blocks, total)
    return True


def rest_is_feasible(fills, delivered, index, blocks, total):
    """True when blocks index.. can still be coded with the cheapest modes without underflow."""
    if index >= blocks:
        return True
    if all(fills[k] >= vm.MAX_BITS[k] for k in range(4)):
        # A funnel never holds more than 2 * MAXB + 63 bits, so the words it can still ask for
        # are bounded by what the fallback blocks use. Below the cap no fallback block can starve.
        remaining = blocks - index
        demand = sum((2 * vm.MAX_BITS[k] + 63 - fills[k] + remaining * max(FALLBACK_SKIP[k], FALLBACK_TRANSFORM[k]))
                     // vm.WORD_BITS for k in range(4))
        if delivered + demand <= total:
            return True
    return (fallback_completes(fills, delivered, index, blocks, total, False)
            or fallback_completes(fills, delivered, index, blocks, total, True))


# CANDIDATES

class Candidate:
    __slots__ = ('mode', 'vectors', 'levels', 'widths', 'used', 'planes', 'pixels', 'distortion')

    def __init__(self, mode, vectors, levels, used, widths=None):
        self.mode = mode
        self.vectors = vectors
        self.levels = levels
        self.widths = widths
        self.used = used
        self.planes = None
        self.pixels = None
        self.distortion = 0

    def total(self):
        return sum(self.used)


def rgb_distortion(original, pixels):
    total = 0
    for (r, g, b), p in zip(original, pixels):
        dr = r - (p >> 16)
        dg = g - ((p >> 8) & 255)
        db = b - (p & 255)
        total += dr * dr + dg * dg + db * db
    return total


def search_vectors(samples, original, bx):
    x0 = 8 * bx
    vectors = []
    for subblock in range(4):
        best = None
        for vector in range(32):
            cost = 0
            for k in range(3):
                for line in range(2):
                    for j in range(2):
                        source = vm.bp_source(samples, k, x0, subblock, vector, line, j)
                        cost += abs(original[k][line][2 * subblock + j] - source)
            if best is None or cost < best[0]:
                best = (cost, vector)
        vectors.append(best[1])
    return vectors


def block_candidates(samples, original, bx, by, qp):
    candidates = []

    # transform
    levels3 = []
    for k in range(3):
        prediction = vm.transform_prediction(samples, k, bx, by)
        residual = [[original[k][line][x] - prediction[x >> 2] for x in range(8)] for line in range(2)]
        coefficients = forward_transform(residual[0], residual[1])
        levels3.append([quantize(c, qp) for c in coefficients])
    for variant in threshold_variants(levels3):
        used = (3,) + tuple(groups_cost(levels) for levels in variant)
        candidates.append(Candidate(vm.MODE_TRANSFORM, None, variant, used))

    # BP and BP-skip
    vectors = search_vectors(samples, original, bx)
    levels3 = []
    for k in range(3):
        prediction = vm.bp_prediction(samples, k, bx, vectors)
        levels3.append([quantize(original[k][line][x] - prediction[line][x], qp)
                        for line in range(2) for x in range(8)])
    zero = ((0,) * 16,) * 3
    for variant in threshold_variants(levels3):
        if variant == zero:
            candidates.append(Candidate(vm.MODE_SKIP, vectors, variant, (23, 0, 0, 0)))
        else:
            used = (23,) + tuple(groups_cost(levels) for levels in variant)
            candidates.append(Candidate(vm.MODE_BP, vectors, variant, used))
    if candidates[-1].mode != vm.MODE_SKIP:
        candidates.append(Candidate(vm.MODE_SKIP, vectors, zero, (23, 0, 0, 0)))

    # MPP
    samples3 = []
    for k in range(3):
        shift = vm.mpp_shift(qp)
        top = (1 << vm.mpp_bits(k, qp)) - 1
        offset = 256 if k else 0
        samples3.append(tuple(vm.clip((original[k][line][x] + offset) >> shift, 0, top)
                              for line in range(2) for x in range(8)))
    used = (3,) + tuple(16 * vm.mpp_bits(k, qp) for k in range(3))
    candidates.append(Candidate(vm.MODE_MPP, None, tuple(samples3), used))

    return candidates


def evaluate(candidate, samples, bx, by, qp, original_rgb):
    candidate.planes = [vm.reconstruct(samples, k, bx, by, candidate.mode, qp, candidate.vectors,
                                       candidate.levels[k]) for k in range(3)]
    candidate.pixels = vm.block_rgb(candidate.planes)
    candidate.distortion = rgb_distortion(original_rgb, candidate.pixels)


def candidate_bits(candidate, qp):
    header = format(candidate.mode, '03b')
    if candidate.mode in (vm.MODE_BP, vm.MODE_SKIP):
        header += ''.join(format(v, '05b') for v in candidate.vectors)
    components = []
    for k in range(3):
        if candidate.mode in (vm.MODE_TRANSFORM, vm.MODE_BP):
            components.append(groups_bits(candidate.levels[k], candidate.widths and candidate.widths[k]))
        elif candidate.mode == vm.MODE_MPP:
            components.append(mpp_bits_string(k, candidate.levels[k], qp))
        else:
            components.append('')
    return [header] + components


# STUFFING

def stuffed(candidate, shortfall, fills):
    """The same block with at least shortfall more bits where the funnels allow. Group widths are
    widened, largest gain first. BP-skip becomes BP with zero levels, which reconstructs the same."""
    if candidate.mode == vm.MODE_SKIP:
        widths = [[0] * 4 for _ in range(3)]
        used = [candidate.used[0], 16, 16, 16]
        shortfall -= 48
        mode = vm.MODE_BP
    elif candidate.mode in (vm.MODE_TRANSFORM, vm.MODE_BP):
        widths = [group_widths(levels) for levels in candidate.levels]
        used = list(candidate.used)
        mode = candidate.mode
    else:
        return candidate
    if any(used[k] > fills[k] for k in range(4)):
        return candidate

    while shortfall > 0:
        groups = [(WIDTH_MAX - widths[k][g], k, g) for k in range(3) for g in range(4)
                  if widths[k][g] < WIDTH_MAX and used[k + 1] + 4 <= fills[k + 1]]
        if not groups:
            break
        spare, k, g = max(groups, key=lambda group: group[0])
        step = min(spare, -(-shortfall // 4), (fills[k + 1] - used[k + 1]) // 4)
        widths[k][g] += step
        used[k + 1] += 4 * step
        shortfall -= 4 * step

    result = Candidate(mode, candidate.vectors, candidate.levels, tuple(used), widths)
    result.planes = candidate.planes
    result.pixels = candidate.pixels
    result.distortion = candidate.distortion
    return result


# SLICE ENCODER

class SliceEncoder:
    """Encodes one slice. corruption: None, or dict(kind='mode'|'width'|'underflow'|'header',
    block=n, component=k, group=g, width=w, field='mode'|'vectors') to make a stream that the
    decoder must reject at that block, or from that block on for underflow and header."""

    def __init__(self, geometry, rgb_rows, target=0, corruption=None, slice_row=0, slice_col=0):
        self.geometry = geometry
        self.rows = rgb_rows
        self.target = target
        self.corruption = corruption
        self.slice_row = slice_row
        self.slice_col = slice_col

    def encode(self):
        geometry = self.geometry
        blocks = geometry.blocks
        total = geometry.mux_words
        samples = vm.SliceSamples(geometry.width)
        streams = [[], [], [], []]

        order = []
        delivered = 0
        fills = [0, 0, 0, 0]
        for k in range(4):
            given = min(vm.FIRST_FILL[k], total - delivered)
            order.extend([k] * given)
            delivered += given
            fills[k] += vm.WORD_BITS * given

        fullness = [0]
        self.pixels = []
        self.modes = []
        self.qps = []
        self.levels = []
        self.error_block = None
        self.expected_mask = 0
        self.stuffed_blocks = 0
        self.stuffed_bits = 0
        corruption = self.corruption or {}

        for index in range(blocks):
            bx = index % geometry.block_cols
            by = index // geometry.block_cols
            if bx == 0 and by > 0:
                samples.next_block_row()
            if self.error_block is not None:
                self.pixels.append([vm.GREY] * 16)
                continue

            qp = vm.qp_from_fullness(fullness[index - 1] if index else 0)
            x0 = 8 * bx
            original_rgb = [self.rows[2 * by + line][x0 + x] for line in range(2) for x in range(8)]
            converted = [vm.rgb_to_ycocg(*p) for p in original_rgb]
            original = [[[converted[8 * line + x][k] for x in range(8)] for line in range(2)] for k in range(3)]

            candidates = block_candidates(samples, original, bx, by, qp)
            corrupt_here = corruption.get('block') == index
            kind = corruption.get('kind')
            if corrupt_here and kind == 'width':
                candidates = [c for c in candidates if c.mode in (vm.MODE_TRANSFORM, vm.MODE_BP)]
            for candidate in candidates:
                evaluate(candidate, samples, bx, by, qp, original_rgb)
            candidates.sort(key=lambda c: (c.distortion, c.total()))

            # rate control
            overspend = kind == 'underflow' and index >= corruption['block']
            starve = kind == 'header' and index >= corruption['block']
            budget = geometry.block_bits + (self.target - fullness[index]) // 2
            chosen = None
            if overspend:
                # Spend on the component substreams only, so that a component funnel runs dry.
                chosen = next(c for c in candidates if c.mode in (vm.MODE_TRANSFORM, vm.MODE_MPP))
            elif starve:
                chosen = self.starve_header(candidates, fills, corruption['field'], index)
            else:
                over_budget = []
                for candidate in candidates:
                    step = advance(fills, delivered, candidate.used, index, blocks, total)
                    if step is None or not rest_is_feasible(step[0], step[1], index + 1, blocks, total):
                        continue
                    if candidate.total() <= budget:
                        chosen = candidate
                        break
                    over_budget.append(candidate)
                if chosen is None:
                    if not over_budget:
                        raise EncoderError('slice (%d, %d) block %d: no legal mode' % (
                            self.slice_row, self.slice_col, index))
                    chosen = min(over_budget, key=lambda c: (c.total(), c.distortion))

                # Stuff up to the fullness floor. Back off a word at a time when the stuffed block
                # would starve a later one near the end of the slice. The floor is then missed, and
                # the case generator rejects the case.
                shortfall = vm.FULLNESS_FLOOR - (fullness[index] + chosen.total() - geometry.block_bits)
                while shortfall > 0:
                    candidate = stuffed(chosen, shortfall, fills)
                    step = advance(fills, delivered, candidate.used, index, blocks, total)
                    if step is not None and rest_is_feasible(step[0], step[1], index + 1, blocks, total):
                        if candidate.total() != chosen.total():
                            self.stuffed_blocks += 1
                            self.stuffed_bits += candidate.total() - chosen.total()
                        chosen = candidate
                        break
                    shortfall -= vm.WORD_BITS

            bits = candidate_bits(chosen, qp)
            if corrupt_here and kind == 'mode':
                bits[0] = format(INVALID_CODE, '03b') + bits[0][3:]
                self.expected_mask = vm.ERROR_MODE
            if corrupt_here and kind == 'width':
                component = corruption['component']
                stream = bits[1 + component]
                widths = chosen.widths[component] if chosen.widths else group_widths(chosen.levels[component])
                start = sum(4 + 4 * w for w in widths[:corruption['group']])
                invalid = corruption.get('width', OVERFLOW_WIDTH)
                bits[1 + component] = stream[:start] + format(invalid, '04b') + stream[start + 4:]
                self.expected_mask = vm.ERROR_OVERFLOW
            for k in range(4):
                streams[k].append(bits[k])

            step = advance(fills, delivered, chosen.used, index, blocks, total)
            if step is None:
                if kind not in ('underflow', 'header'):
                    raise EncoderError('slice (%d, %d) block %d underflows' % (
                        self.slice_row, self.slice_col, index))
                self.expected_mask = vm.ERROR_UNDERFLOW
            if step is None or (corrupt_here and kind in ('mode', 'width')):
                self.error_block = index
                self.modes.append(INVALID_CODE if kind == 'mode' else chosen.mode)
                self.qps.append(qp)
                self.pixels.append([vm.GREY] * 16)
                continue

            fills, new_delivered, words = step
            for k in range(4):
                order.extend([k] * words[k])
            delivered = new_delivered
            for k in range(3):
                samples.store(k, x0, chosen.planes[k])
            fullness.append(vm.saturate(fullness[index] + chosen.total() - geometry.block_bits))
            self.pixels.append(chosen.pixels)
            self.modes.append(chosen.mode)
            self.qps.append(qp)
            self.levels.append(chosen.levels)

        if kind in ('underflow', 'header') and self.error_block is None:
            raise EncoderError('overspending from block %d did not underflow' % corruption['block'])
        self.words = self.pack(streams, order, total)
        self.verify()
        return self.words

    def starve_header(self, candidates, fills, field, index):
        """Picks a block that walks the header funnel down until the mode code or the vectors run
        short. BP and BP-skip take 23 header bits and the other modes 3. The funnel only drains
        once the slice's words are used up."""
        fill = fills[0]
        if field == 'mode' and fill < 3:
            return candidates[0]

        # A fill of 23 to 25 takes a 3-bit block first when the vectors must run short, because a
        # BP block there would leave the next mode code short instead.
        if field == 'vectors':
            heavy = not 23 <= fill < 26
        else:
            heavy = fill >= 23
        wanted = (vm.MODE_BP, vm.MODE_SKIP) if heavy else (vm.MODE_TRANSFORM, vm.MODE_MPP)
        for candidate in candidates:
            if candidate.mode in wanted and all(candidate.used[k] <= fills[k] for k in (1, 2, 3)):
                return candidate
        raise EncoderError('slice (%d, %d) block %d: no %s block fits the component funnels' % (
            self.slice_row, self.slice_col, index, 'BP' if heavy else 'transform or MPP'))

    @staticmethod
    def pack(streams, order, total):
        bits = [''.join(s) for s in streams]
        positions = [0, 0, 0, 0]
        words = []
        for stream in order:
            chunk = bits[stream][positions[stream]:positions[stream] + vm.WORD_BITS]
            positions[stream] += vm.WORD_BITS
            words.append(int(chunk.ljust(vm.WORD_BITS, '0'), 2))
        words.extend([0] * (total - len(words)))
        return words

    def verify(self):
        result = vm.decode_slice(self.words, self.geometry, self.slice_row, self.slice_col)
        records, mask = result.records, result.mask
        where = 'slice (%d, %d)' % (self.slice_row, self.slice_col)
        if mask != self.expected_mask:
            raise EncoderError('%s: decoder reports errors 0x%x, encoder expects 0x%x' % (
                where, mask, self.expected_mask))
        for record, pixels in zip(records, self.pixels):
            if record.pixels != pixels:
                raise EncoderError('%s block %d: decoder and encoder reconstructions differ' % (
                    where, record.index))
            if self.error_block is not None and record.index >= self.error_block:
                continue
            if record.mode != self.modes[record.index] or record.qp != self.qps[record.index]:
                raise EncoderError('%s block %d: mode or QP differs' % (where, record.index))
            if [tuple(l) for l in record.levels] != [tuple(l) for l in self.levels[record.index]] \
                    and record.mode != vm.MODE_SKIP:
                raise EncoderError('%s block %d: levels differ' % (where, record.index))
        if self.error_block is not None and not records[self.error_block].error:
            raise EncoderError('%s: decoder accepted block %d' % (where, self.error_block))


# FRAME ENCODER

def encode_frame(geometry, image, target=0, corruption=None):
    """image: panel rows of (r, g, b). corruption: None, or a dict or list of dicts, each with
    'slice' (row, col) plus the SliceEncoder fields. Returns (memory {128-bit address: word}, slice
    encoders by row and column)."""
    corruptions = [corruption] if isinstance(corruption, dict) else list(corruption or ())
    memory = {}
    encoders = []
    for row in range(geometry.slice_rows):
        encoders_row = []
        for col in range(vm.NUM_DECODERS):
            y0 = row * geometry.height
            x0 = col * geometry.width
            rows = [image[y0 + y][x0:x0 + geometry.width] for y in range(geometry.height)]
            here = next((c for c in corruptions if tuple(c['slice']) == (row, col)), None)
            encoder = SliceEncoder(geometry, rows, target, here, row, col)
            words = encoder.encode()
            address = geometry.slice_address(row, col)
            for beat in range(geometry.stride * 2):
                memory[address + beat] = words[2 * beat] | (words[2 * beat + 1] << 64)
            encoders_row.append(encoder)
        encoders.append(encoders_row)
    return memory, encoders


def expected_beats(geometry, encoders):
    return vm.frame_beats([[e.pixels for e in row] for row in encoders], geometry)
