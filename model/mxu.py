from collections import Counter

BF16 = 0
E4M3 = 1
E5M2 = 2

QUIET_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000

COLUMNS = 64
K_MAX = 1024
ROW_BEATS = 256
GROUPS = 32
TILE_BEATS = 1280
WEIGHT_BEATS = 1024
RESULT_BEATS = 32

STATUS_WT_EARLY = 1
STATUS_WT_MISSING = 2
STATUS_ROW_LONG = 4
STATUS_GROUP_SHORT = 8


def _count(stats, event):
    if stats is not None:
        stats[event] += 1


# CONFIG FIELDS

def config_format(config):
    code = config & 3
    return E5M2 if code == 3 else code


def config_group(config):
    return (32, 64, 128, 128)[(config >> 2) & 3]


# UNPACK

def unpack(fmt, lane, stats=None):
    """Return (sign, u, m, special) of one 16-bit lane in format code fmt."""
    if fmt == BF16:
        sign = (lane >> 15) & 1
        exponent = (lane >> 7) & 0xFF
        fraction = lane & 0x7F
        special = exponent == 255
        normal = (exponent, 0x80 | fraction)
        subnormal = (1, fraction)
    elif fmt == E4M3:
        sign = (lane >> 7) & 1
        exponent = (lane >> 3) & 0xF
        fraction = lane & 0x7
        special = exponent == 15 and fraction == 7
        normal = (exponent + 120, (0x8 | fraction) << 4)
        subnormal = (121, fraction << 4)
    elif fmt in (E5M2, 3):
        sign = (lane >> 7) & 1
        exponent = (lane >> 2) & 0x1F
        fraction = lane & 0x3
        special = exponent == 31
        normal = (exponent + 112, (0x4 | fraction) << 5)
        subnormal = (113, fraction << 5)
    else:
        raise ValueError(f"format code {fmt}")

    if special:
        _count(stats, "element_special")
        return sign, 0, 0, True
    if exponent == 0:
        _count(stats, "element_zero" if fraction == 0 else "element_subnormal")
        return (sign,) + subnormal + (False,)
    return (sign,) + normal + (False,)


# ALIGN

def align(elements, stats=None):
    """Return (E, aligned values, group sum S, special) of unpacked elements."""
    exponent = max(u for _, u, _, _ in elements)
    values = []
    for sign, u, m, _ in elements:
        distance = exponent - u
        magnitude = (m << 3) >> distance if distance < 11 else 0
        if m and magnitude << distance != m << 3:
            _count(stats, "align_dropped" if magnitude == 0 else "align_truncated")
        values.append(-magnitude if sign else magnitude)
    total = sum(values)
    assert -(1 << 18) <= total < (1 << 18)
    special = any(element[3] for element in elements)
    return exponent, values, total, special


# ROUNDING

def round_fp32(sign, magnitude, shift, stats=None, source="product"):
    """Round sign * magnitude * 2**shift once to FP32 bits.

    Rounding is to 24 bits, nearest even, with an unbounded exponent. A
    result below 2**-126 then flushes to a signed zero and one of 2**128 or
    more becomes a signed infinity.
    """
    if magnitude == 0:
        return sign << 31

    length = magnitude.bit_length()
    leading = shift + length - 1
    if length > 24:
        drop = length - 24
        kept = magnitude >> drop
        rest = magnitude & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if rest == half:
            _count(stats, f"{source}_tie")
        if rest > half or (rest == half and kept & 1):
            kept += 1
            _count(stats, f"{source}_round_up")
        if kept == 1 << 24:
            kept >>= 1
            drop += 1
        shift += drop
    else:
        kept = magnitude << (24 - length)
        shift -= 24 - length

    biased = shift + 150
    if biased < 1:
        _count(stats, f"{source}_flush")
        return sign << 31
    if biased >= 255:
        _count(stats, f"{source}_overflow" if leading > 127 else f"{source}_rounds_to_infinity")
        return (sign << 31) | POSITIVE_INFINITY
    if leading < -126:
        _count(stats, f"{source}_rounds_to_normal")
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


# RESCALE

def rescale(y, exponent, scale, stats=None):
    """Return the FP32 product of partial y, group exponent E and FP16 scale."""
    scale_sign = (scale >> 15) & 1
    scale_exponent = (scale >> 10) & 0x1F
    scale_fraction = scale & 0x3FF

    if scale_exponent == 31:
        _count(stats, "product_scale_special")
        return QUIET_NAN
    if y == 0 or (scale & 0x7FFF) == 0:
        _count(stats, "product_y_zero" if y == 0 else "product_scale_zero")
        return 0

    if scale_exponent:
        significand = 1024 + scale_fraction
        shift = scale_exponent - 25
    else:
        _count(stats, "product_scale_subnormal")
        significand = scale_fraction
        shift = -24

    sign = (1 if y < 0 else 0) ^ scale_sign
    return round_fp32(sign, abs(y) * significand, shift + exponent - 137, stats, "product")


# FP32 ADD

def _fp32_value(bits):
    """Return (sign, integer, shift) with value (-1)**sign * integer * 2**shift."""
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        return sign, fraction, -149
    return sign, fraction | 0x800000, exponent - 150


def _is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and bits & 0x7FFFFF


def _is_infinity(bits):
    return (bits & 0x7FFFFFFF) == POSITIVE_INFINITY


def fp32_add(a, b, stats=None):
    """Return a + b on FP32 bits with the accumulator's rules."""
    if _is_nan(a) or _is_nan(b):
        return QUIET_NAN
    if _is_infinity(a) and _is_infinity(b):
        if a != b:
            _count(stats, "add_infinity_cancel")
            return QUIET_NAN
        return a
    if _is_infinity(a):
        return a
    if _is_infinity(b):
        return b

    sign_a, integer_a, shift_a = _fp32_value(a)
    sign_b, integer_b, shift_b = _fp32_value(b)
    shift = min(shift_a, shift_b)
    total = ((-integer_a if sign_a else integer_a) << (shift_a - shift)) \
        + ((-integer_b if sign_b else integer_b) << (shift_b - shift))

    if total == 0:
        if sign_a == sign_b:
            return sign_a << 31
        if integer_a:
            _count(stats, "add_cancel")
        return 0
    return round_fp32(1 if total < 0 else 0, abs(total), shift, stats, "add")


# TILE

class Tile:
    """One weight tile: int4 weights, FP16 scales and zero-points."""

    def __init__(self, weights, scales, zeros, spare=None):
        self.weights = weights  # [k][n], 1024 x 64
        self.scales = scales  # [g][n], 32 x 64 FP16 bits
        self.zeros = zeros  # [g][n], 32 x 64
        self.spare = spare or [[0] * COLUMNS for _ in range(GROUPS)]  # scale word bits 31:20

    def beats(self):
        """Return the 1,280 wt_data beats of the tile load."""
        beats = []
        for beat in range(WEIGHT_BEATS):
            quarter, row = beat >> 8, beat & 0xFF
            data = 0
            for half in range(2):
                partition = quarter + 4 * half
                for i in range(4):
                    k = 4 * row + i
                    for c in range(8):
                        data |= self.weights[k][8 * partition + c] << (128 * half + 32 * i + 4 * c)
            beats.append(data)

        for index in range(TILE_BEATS - WEIGHT_BEATS):
            quarter, group, word_half = index >> 6, (index >> 1) & 0x1F, index & 1
            data = 0
            for half in range(2):
                partition = quarter + 4 * half
                for slot in range(4):
                    n = 8 * partition + 4 * word_half + slot
                    word = self.scales[group][n] | self.zeros[group][n] << 16 \
                        | self.spare[group][n] << 20
                    data |= word << (128 * half + 32 * slot)
            beats.append(data)
        return beats

    @classmethod
    def from_beats(cls, beats):
        if len(beats) != TILE_BEATS:
            raise ValueError(f"a tile load is {TILE_BEATS} beats, not {len(beats)}")
        weights = [[0] * COLUMNS for _ in range(K_MAX)]
        scales = [[0] * COLUMNS for _ in range(GROUPS)]
        zeros = [[0] * COLUMNS for _ in range(GROUPS)]
        spare = [[0] * COLUMNS for _ in range(GROUPS)]

        for beat in range(WEIGHT_BEATS):
            quarter, row = beat >> 8, beat & 0xFF
            for half in range(2):
                partition = quarter + 4 * half
                for i in range(4):
                    for c in range(8):
                        value = (beats[beat] >> (128 * half + 32 * i + 4 * c)) & 0xF
                        weights[4 * row + i][8 * partition + c] = value

        for index in range(TILE_BEATS - WEIGHT_BEATS):
            quarter, group, word_half = index >> 6, (index >> 1) & 0x1F, index & 1
            for half in range(2):
                partition = quarter + 4 * half
                for slot in range(4):
                    n = 8 * partition + 4 * word_half + slot
                    word = (beats[WEIGHT_BEATS + index] >> (128 * half + 32 * slot)) & 0xFFFFFFFF
                    scales[group][n] = word & 0xFFFF
                    zeros[group][n] = (word >> 16) & 0xF
                    spare[group][n] = word >> 20
        return cls(weights, scales, zeros, spare)


# ROW

def row_results(config, beats, tile, stats=None):
    """Return the 64 FP32 results of one row of act_data beats on a tile.

    The row's last group may be short, as when act_last falls inside a group.
    """
    if isinstance(tile, list):
        tile = Tile.from_beats(tile)
    if not 1 <= len(beats) <= ROW_BEATS:
        raise ValueError(f"a row is 1 to {ROW_BEATS} beats, not {len(beats)}")

    fmt = config_format(config)
    group_beats = config_group(config) // 4
    accumulators = [0] * COLUMNS
    row_special = False

    for group, first in enumerate(range(0, len(beats), group_beats)):
        group_rows = range(first, min(first + group_beats, len(beats)))
        if len(group_rows) < group_beats:
            _count(stats, "group_short")

        elements = [unpack(fmt, (beats[j] >> (16 * i)) & 0xFFFF, stats)
                    for j in group_rows for i in range(4)]
        exponent, values, total, special = align(elements, stats)
        row_special |= special

        weight_rows = [tile.weights[4 * j + i] for j in group_rows for i in range(4)]
        for n in range(COLUMNS):
            partial = sum(a * w[n] for a, w in zip(values, weight_rows) if a)
            assert -(1 << 23) <= partial < (1 << 23)
            y = partial - tile.zeros[group][n] * total
            product = rescale(y, exponent, tile.scales[group][n], stats)
            accumulators[n] = fp32_add(accumulators[n], product, stats)

    if row_special:
        _count(stats, "row_special")
        return [QUIET_NAN] * COLUMNS
    return accumulators


def result_beats(results):
    """Pack 64 results into the 32 res_data beats of a row."""
    return [results[2 * b] | results[2 * b + 1] << 32 for b in range(RESULT_BEATS)]


# STREAM

def split_rows(activations):
    """Split (data, last, tile_end) beats into rows.

    Return a list of (beats, tile_end) and the STATUS bits that the row
    boundaries set. A row that reaches 256 beats without act_last ends there.
    """
    rows = []
    status = 0
    current = []
    for data, last, tile_end in activations:
        current.append(data)
        if last:
            rows.append((current, bool(tile_end)))
            current = []
        elif len(current) == ROW_BEATS:
            status |= STATUS_ROW_LONG
            rows.append((current, False))
            current = []
    if current:
        raise ValueError(f"the activation stream ends {len(current)} beats into a row")
    return rows, status


def run_stream(tiles, activations, configs, wt_last=None, stats=None):
    """Return (res_data beats, STATUS bits 3:0) of a whole case.

    tiles holds each tile's 1,280 wt_data beats or a Tile, activations the
    (data, last, tile_end) beats and configs the CONFIG value of each row.
    wt_last holds, for each tile, the beat indices that carry wt_last, and
    defaults to beat 1,279 alone.
    """
    status = 0
    for index in range(len(tiles)):
        marks = set(wt_last[index]) if wt_last is not None else {TILE_BEATS - 1}
        if marks - {TILE_BEATS - 1}:
            status |= STATUS_WT_EARLY
        if TILE_BEATS - 1 not in marks:
            status |= STATUS_WT_MISSING

    rows, row_status = split_rows(activations)
    status |= row_status
    if len(rows) != len(configs):
        raise ValueError(f"{len(rows)} rows but {len(configs)} CONFIG values")

    decoded = [tile if isinstance(tile, Tile) else Tile.from_beats(tile) for tile in tiles]
    results = []
    current = 0
    for (beats, tile_end), config in zip(rows, configs):
        if current >= len(decoded):
            raise ValueError("a row starts with no tile left to load")
        if len(beats) % (config_group(config) // 4):
            status |= STATUS_GROUP_SHORT
        results += result_beats(row_results(config, beats, decoded[current], stats))
        if tile_end:
            current += 1
    return results, status


def new_stats():
    return Counter()
