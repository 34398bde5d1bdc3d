import os
import random
import struct
import sys
from fractions import Fraction

import numpy
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import cases, mxu  # noqa: E402


def unpacked_value(fmt, lane):
    sign, u, m, special = mxu.unpack(fmt, lane)
    assert not special
    return (-1) ** sign * Fraction(m) * Fraction(2) ** (u - 134)


def fp32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


# UNPACK

def bf16_reference(lane):
    return Fraction(struct.unpack("<f", struct.pack("<I", lane << 16))[0])


def e5m2_reference(lane):
    return Fraction(struct.unpack("<e", bytes([0, lane]))[0])


def e4m3_reference(lane):
    sign, exponent, fraction = lane >> 7, (lane >> 3) & 15, lane & 7
    if exponent:
        magnitude = (1 + Fraction(fraction, 8)) * Fraction(2) ** (exponent - 7)
    else:
        magnitude = Fraction(fraction, 8) * Fraction(2) ** -6
    return -magnitude if sign else magnitude


def test_unpack_bf16_every_code():
    for lane in range(1 << 16):
        if (lane >> 7) & 0xFF == 255:
            assert mxu.unpack(mxu.BF16, lane) == (lane >> 15, 0, 0, True)
        else:
            assert unpacked_value(mxu.BF16, lane) == bf16_reference(lane), hex(lane)


@pytest.mark.parametrize("code", [mxu.E4M3, mxu.E5M2, 3])
def test_unpack_fp8_every_code(code):
    reference = e4m3_reference if code == mxu.E4M3 else e5m2_reference
    for byte in range(256):
        if code == mxu.E4M3:
            special = byte & 0x7F == 0x7F
        else:
            special = (byte >> 2) & 0x1F == 31
        for high in (0x00, 0x5A, 0xFF):
            lane = high << 8 | byte
            if special:
                assert mxu.unpack(code, lane) == (byte >> 7, 0, 0, True)
            else:
                assert unpacked_value(code, lane) == reference(byte), hex(lane)


@pytest.mark.parametrize("fmt, lane, value", [
    (mxu.BF16, 0x3F80, Fraction(1)),
    (mxu.BF16, 0xC000, Fraction(-2)),
    (mxu.BF16, 0x0001, Fraction(2) ** -133),
    (mxu.BF16, 0x7F7F, Fraction(255) * Fraction(2) ** 120),
    (mxu.E4M3, 0x38, Fraction(1)),
    (mxu.E4M3, 0xC0, Fraction(-2)),
    (mxu.E4M3, 0x7E, Fraction(448)),
    (mxu.E4M3, 0x01, Fraction(2) ** -9),
    (mxu.E5M2, 0x3C, Fraction(1)),
    (mxu.E5M2, 0xC0, Fraction(-2)),
    (mxu.E5M2, 0x7B, Fraction(57344)),
    (mxu.E5M2, 0x01, Fraction(2) ** -16),
])
def test_unpack_spot_values(fmt, lane, value):
    assert unpacked_value(fmt, lane) == value


def test_unpack_zero_sign():
    assert mxu.unpack(mxu.BF16, 0x8000) == (1, 1, 0, False)
    assert mxu.unpack(mxu.E4M3, 0x80) == (1, 121, 0, False)
    assert mxu.unpack(mxu.E5M2, 0x80) == (1, 113, 0, False)


# ALIGN

def test_align_truncates_and_drops():
    elements = [mxu.unpack(mxu.BF16, lane) for lane in (0xC000, 0x3F80, 0x3B60, 0x3980)]
    exponent, values, total, special = mxu.align(elements)
    assert (exponent, values, total, special) == (128, [-1024, 512, 1, 0], -511, False)


# FP32 ADD

def test_fp32_add_against_numpy():
    generator = numpy.random.default_rng(11)
    count = 20000
    exponent_a = generator.integers(1, 255, count)
    exponent_b = numpy.clip(exponent_a + generator.integers(-30, 31, count), 1, 254)
    fraction = generator.integers(0, 1 << 23, (2, count))
    sign = generator.integers(0, 2, (2, count))
    a = (sign[0] << 31 | exponent_a << 23 | fraction[0]).astype(numpy.uint32)
    b = (sign[1] << 31 | exponent_b << 23 | fraction[1]).astype(numpy.uint32)
    b[:500] = a[:500] ^ 0x80000000
    b[500:1000] = (a[500:1000] ^ 0x80000000) + 1

    with numpy.errstate(over="ignore"):
        total = a.view(numpy.float32) + b.view(numpy.float32)
    magnitude = numpy.abs(total)
    normal = numpy.isfinite(total) & ((magnitude >= numpy.float32(2.0 ** -126)) | (total == 0))
    checked = 0
    for x, y, z in zip(a[normal], b[normal], total[normal].view(numpy.uint32)):
        assert mxu.fp32_add(int(x), int(y)) == int(z), (hex(x), hex(y))
        checked += 1
    assert checked > 15000


@pytest.mark.parametrize("a, b, result", [
    (0x00000000, 0x80000000, 0x00000000),
    (0x80000000, 0x80000000, 0x80000000),
    (0x3F800000, 0xBF800000, 0x00000000),
    (0x00C00000, 0x80800000, 0x00000000),
    (0x80C00000, 0x00800000, 0x80000000),
    (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
    (0xFF7FFFFF, 0xFF000000, 0xFF800000),
    (0x7F800000, 0xFF800000, mxu.QUIET_NAN),
    (0x7F800000, 0x7F800000, 0x7F800000),
    (0xFF800000, 0x3F800000, 0xFF800000),
    (0x7F800001, 0x3F800000, mxu.QUIET_NAN),
    (0x3F800000, 0xFFC00000, mxu.QUIET_NAN),
])
def test_fp32_add_rules(a, b, result):
    assert mxu.fp32_add(a, b) == result


# PRODUCT ROUNDING

def fraction_to_fp32(sign, value):
    """Round a non-negative Fraction to FP32 bits by the specification's rule."""
    if value == 0:
        return sign << 31
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    while value >= Fraction(2) ** (exponent + 1):
        exponent += 1
    while value < Fraction(2) ** exponent:
        exponent -= 1
    significand = round(value / Fraction(2) ** (exponent - 23))
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    if exponent < -126:
        return sign << 31
    if exponent > 127:
        return sign << 31 | 0x7F800000
    return sign << 31 | (exponent + 127) << 23 | (significand - (1 << 23))


def fp16_value(bits):
    return Fraction(struct.unpack("<e", struct.pack("<H", bits))[0])


def check_product(y, exponent, scale):
    exact = y * fp16_value(scale) * Fraction(2) ** (exponent - 137)
    sign = (y < 0) ^ (scale >> 15) if exact else 0
    assert mxu.rescale(y, exponent, scale) == fraction_to_fp32(sign, abs(exact)), \
        (y, exponent, hex(scale))


def test_product_rounding_against_fractions():
    rng = random.Random(12)
    for _ in range(20000):
        scale = rng.randrange(1 << 16)
        if (scale >> 10) & 31 == 31:
            continue
        y = rng.choice((-1, 1)) * rng.randrange(1, 1 << rng.randint(1, 23))
        check_product(y, rng.randrange(255), scale)


@pytest.mark.parametrize("y, exponent, scale", [
    (18631, 10, 0x0709),
    (24582, 10, 0x0555),
    (-18631, 10, 0x0709),
    (18631, 254, 0x2F09),
    (24582, 254, 0x2D55),
    (3, 12, 0x03FF),
    (7, 254, 0x7BFF),
    (1, 0, 0x0001),
])
def test_product_rounding_boundaries(y, exponent, scale):
    check_product(y, exponent, scale)


def test_product_special_cases():
    assert mxu.rescale(0, 130, 0x3C00) == 0
    assert mxu.rescale(0, 130, 0xBC00) == 0
    assert mxu.rescale(5, 130, 0x7C00) == mxu.QUIET_NAN
    assert mxu.rescale(0, 130, 0xFE00) == mxu.QUIET_NAN
    assert mxu.rescale(-5, 130, 0x0000) == 0
    assert mxu.rescale(-5, 130, 0x8000) == 0


# ROW

def hand_tile():
    weights = [[n % 16 for n in range(mxu.COLUMNS)] for _ in range(mxu.K_MAX)]
    scales = [[0x3C00 if group == 0 else 0xB800 for _ in range(mxu.COLUMNS)]
              for group in range(mxu.GROUPS)]
    zeros = [[8 if group == 0 else 3 for _ in range(mxu.COLUMNS)] for group in range(mxu.GROUPS)]
    return mxu.Tile(weights, scales, zeros)


def test_hand_computed_row():
    # Group 0 holds 1.0, -2.0, 0.5, 1.75 * 2**-9 and 2**-12, so E = 128 and the
    # aligned values are 512, -1024, 256, 1 (truncated) and 0 (dropped) on a
    # grid of 2**-9, with S = -255. Group 1 holds 3.0 and -0.375, so E = 128,
    # the values are 1536 and -192, and S = 1344. Column n has w = n % 16,
    # z = 8 and scale 1.0 in group 0, z = 3 and scale -0.5 in group 1, which
    # gives -255 (w - 8) / 512 - 21 (w - 3) / 16.
    group0 = [0x3F80, 0xC000, 0x3F00, 0x3B60, 0x3980] + [0] * 27
    group1 = [0x4040, 0xBEC0] + [0] * 30
    beats = cases.pack_lanes(group0 + group1)
    results = mxu.row_results(cases.config_value(mxu.BF16, 32), beats, hand_tile())

    assert results[0] == 0x40FD8000  # 7.921875
    assert results[3] == 0x401F6000  # 2.490234375
    assert results[8] == 0xC0D20000  # -6.5625
    assert results[15] == 0xC199E400  # -19.236328125
    for n in range(mxu.COLUMNS):
        w = n % 16
        assert results[n] == fp32_bits(-255 * (w - 8) / 512 - 21 * (w - 3) / 16)


# UNSIGNED CODES

def test_codes_are_unsigned():
    # 32 elements of 1.0 at scale 1.0 give 32 (w - z). Weight 0xF with zero-point
    # 0x7 is +8 (signed codes would give -1 - 7 = -8), weight 0x7 with 0xF is -8,
    # 0xF with 0x0 is +15 and 0x8 with 0x0 is +8.
    empty = [[0] * mxu.COLUMNS for _ in range(mxu.GROUPS)]
    tile = mxu.Tile([[0] * mxu.COLUMNS for _ in range(mxu.K_MAX)], empty,
                    [list(row) for row in empty])
    cases.set_code_columns(tile)
    assert (tile.weights[31][3], tile.zeros[0][3], tile.scales[0][3]) == (0xF, 0x7, 0x3C00)

    results = mxu.row_results(cases.config_value(mxu.BF16, 32), cases.code_row(), tile)
    assert results[3] == 0x43800000  # 256.0
    assert results[20] == 0xC3800000  # -256.0
    assert results[45] == 0x43F00000  # 480.0
    assert results[62] == 0x43800000  # 256.0


# TILE LOAD ORDER

def test_tile_beat_positions():
    tile = mxu.Tile([[0] * mxu.COLUMNS for _ in range(mxu.K_MAX)],
                    [[0] * mxu.COLUMNS for _ in range(mxu.GROUPS)],
                    [[0] * mxu.COLUMNS for _ in range(mxu.GROUPS)])
    tile.weights[22][51] = 0xF  # K 4 * 5 + 2, partition 6 column 3
    tile.scales[7][46] = 0xABCD  # group 7, partition 5 column 6
    tile.zeros[7][46] = 0x9
    beats = tile.beats()

    assert [index for index, beat in enumerate(beats) if beat] == [517, 1103]
    assert beats[517] == 0xF << 204
    assert beats[1103] == 0x9ABCD << 192


def test_tile_beats_follow_the_load_table():
    tile = cases.random_tile(random.Random(16), spare=True)
    half = (1 << 128) - 1

    weight_rows = {}
    for partition in range(8):
        for r in range(256):
            value = 0
            for i in range(4):
                for c in range(8):
                    value |= tile.weights[4 * r + i][8 * partition + c] << (32 * i + 4 * c)
            weight_rows[partition, r] = value

    scale_words = {}
    for partition in range(8):
        for g in range(32):
            value = 0
            for c in range(8):
                n = 8 * partition + c
                value |= (tile.scales[g][n] | tile.zeros[g][n] << 16 | tile.spare[g][n] << 20) << (32 * c)
            scale_words[partition, g] = value

    expected = []
    for b in range(1280):
        if b < 1024:
            q, r = (b >> 8) & 3, b & 0xFF
            low, high = weight_rows[q, r], weight_rows[q + 4, r]
        else:
            s = b - 1024
            q, g, h = (s >> 6) & 3, (s >> 1) & 0x1F, s & 1
            low = (scale_words[q, g] >> (128 * h)) & half
            high = (scale_words[q + 4, g] >> (128 * h)) & half
        expected.append(high << 128 | low)

    beats = tile.beats()
    assert len(beats) == len(expected)
    for b, (got, want) in enumerate(zip(beats, expected)):
        assert got == want, f"beat {b}"

    again = mxu.Tile.from_beats(expected)
    assert (again.weights, again.scales, again.zeros, again.spare) == \
        (tile.weights, tile.scales, tile.zeros, tile.spare)


def test_tile_round_trip():
    tile = cases.random_tile(random.Random(13), spare=True)
    again = mxu.Tile.from_beats(tile.beats())
    assert (again.weights, again.scales, again.zeros, again.spare) == \
        (tile.weights, tile.scales, tile.zeros, tile.spare)


# STREAM RULES

def test_stream_rules():
    rng = random.Random(14)
    tiles = [cases.random_tile(rng) for _ in range(2)]
    config = cases.config_value(mxu.BF16, 32)
    first = cases.draw_row(rng, mxu.BF16, 260)
    second = cases.draw_row(rng, mxu.BF16, 6)
    activations = [(data, index == 259, 0) for index, data in enumerate(first)]
    activations[100] = (first[100], 0, 1)
    activations += [(data, index == 5, index == 5) for index, data in enumerate(second)]
    activations += [(first[0], 1, 0)]

    results, status = mxu.run_stream(tiles, activations, [config] * 4)
    assert status == mxu.STATUS_ROW_LONG | mxu.STATUS_GROUP_SHORT
    rows = [results[32 * row:32 * row + 32] for row in range(4)]
    assert rows[0] == mxu.result_beats(mxu.row_results(config, first[:256], tiles[0]))
    assert rows[1] == mxu.result_beats(mxu.row_results(config, first[256:], tiles[0]))
    assert rows[2] == mxu.result_beats(mxu.row_results(config, second, tiles[0]))
    assert rows[3] == mxu.result_beats(mxu.row_results(config, first[:1], tiles[1]))


def test_load_status():
    tiles = [cases.random_tile(random.Random(15))]
    activations = [(0x3F80, 1, 0)] * 8
    configs = [0] * 8
    assert mxu.run_stream(tiles, activations, configs, [[1279]])[1] == mxu.STATUS_GROUP_SHORT
    assert mxu.run_stream(tiles, activations, configs, [[5, 1279]])[1] & 3 == 1
    assert mxu.run_stream(tiles, activations, configs, [[]])[1] & 3 == 2


# CASE FILES

@pytest.mark.parametrize("name", ["specials", "malformed"])
def test_case_files(name):
    assert cases.check_case(os.path.join(ROOT, "tests", "cases", name)) == []
