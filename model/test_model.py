import math
import random
from fractions import Fraction

import pytest

from model.bev_model import (
    FILL_RESET, CORNER_ORIGINS_RESET, SEED, UnitConfig, beat, common_writes,
    decimate_frame, decimate_line, exact_point, fill_word, lerp, reciprocal,
    render_unit, sample, sat20, seam_lookup, set_clear, unit_address,
    unit_pixels, unit_writes, unpack_beat,
)

# The seed is within 1/129 + 2^-9 of 1/m, so its relative error is below 0.0098. One
# Newton step with its two floors maps an error e to e^2 plus a term in (-2^-23, 2^-22),
# so after two steps the error lies in (-1.0001, 2.075) * 2^-23. Normalising W to m
# drops less than 2^-23 relative. The product before its floor shift is therefore
# Nu * 256 / W * (1 + eta) with |eta| < 2.1 * 2^-23, and u is its floor, saturated.
# Unsaturated, u lies between 1.14 LSB below and 0.14 LSB above the exact quotient.
ETA = Fraction(21, 10) / 2 ** 23


def quotient_range(numerator, w):
    exact = Fraction(numerator * 256, w)
    ends = (exact * (1 - ETA), exact * (1 + ETA))
    return sat20(math.floor(min(ends))), sat20(math.floor(max(ends)))


def pack_row(pixels):
    """Row words from 320 (Y, Cb, Cr) pixels, Cb and Cr taken from the even pixel."""
    words = []
    for w in range(160):
        y0, cb, cr = pixels[2 * w]
        y1 = pixels[2 * w + 1][0]
        words.append(cr << 24 | y1 << 16 | cb << 8 | y0)
    return words


def pattern_rows(count=800):
    rows = {}
    for r in range(count):
        rows[r] = pack_row([((3 * x + 7 * r) & 255, (x + r) & 255, (x ^ r) & 255) for x in range(320)])
    return rows


# RECIPROCAL

def test_seed_table_is_floor_of_quotient():
    assert len(SEED) == 64
    for i, seed in enumerate(SEED):
        divisor = 129 + 2 * i
        assert seed * divisor <= 1 << 17 < (seed + 1) * divisor
        assert 512 <= seed < 1024


def test_reciprocal_within_bound():
    generator = random.Random(1)
    widths = [1, 2, 3, 1 << 30, (1 << 31) - 1, (1 << 30) + 1, 0x55555555, 0x7FFFFF80]
    widths += [1 << k for k in range(31)]
    widths += [(1 << k) - 1 for k in range(2, 32)]
    widths += [(1 << k) + 1 for k in range(1, 31)]
    widths += [generator.randrange(1, 1 << 31) for _ in range(400)]
    widths += [generator.randrange(1 << k, 1 << (k + 1)) for k in range(31) for _ in range(12)]

    unsaturated = 0
    for w in widths:
        numerators = [0, 1, -1, (1 << 31) - 1, -(1 << 31)]
        numerators += [generator.randrange(-(1 << 31), 1 << 31) for _ in range(3)]
        limit = min(w << 11, (1 << 31) - 1)
        numerators += [generator.randint(-limit, limit) for _ in range(6)]
        for nu, nv in zip(numerators, reversed(numerators)):
            ok, u, v = reciprocal(nu, nv, w)
            assert ok
            for numerator, result in ((nu, u), (nv, v)):
                low, high = quotient_range(numerator, w)
                assert low <= result <= high, (numerator, w, result)
                unsaturated += abs(result) < (1 << 19) - 1
    assert unsaturated > 2000


def test_reciprocal_invalid_for_w_not_positive():
    for w in (0, -1, -(1 << 31), 0xFFFFFFFF, 0x80000000):
        assert reciprocal(1000, 1000, w) == (False, None, None)


def test_reciprocal_saturates():
    assert reciprocal((1 << 31) - 1, -(1 << 31), 1) == (True, (1 << 19) - 1, -(1 << 19))
    assert sat20(1 << 19) == (1 << 19) - 1
    assert sat20(-(1 << 19) - 1) == -(1 << 19)


def test_reciprocal_of_power_of_two_is_one_lsb_low():
    # The seed and both Newton steps round down, so 1/W for a power of two ends one below 2^23.
    assert reciprocal(1 << 16, 3 << 16, 1 << 16) == (True, 255, 767)
    assert reciprocal((1 << 16) + 128, (3 << 16) + 128, 1 << 16) == (True, 256, 768)


# DECIMATION

def test_decimate_constant_line():
    words, short, long = decimate_line([(0x5A, 0xC3)] * 1280, FILL_RESET)
    assert words == [0x5AC35AC3] * 160
    assert not short and not long


def test_decimate_ramp_line():
    pairs = [(k & 255, k & 255) for k in range(1280)]
    words, short, long = decimate_line(pairs, FILL_RESET)
    for w, word in enumerate(words):
        base = (8 * w) & 255
        # four consecutive values a .. a + 3 average to a + 1.5, rounded up
        assert word & 255 == base + 2
        assert (word >> 16) & 255 == base + 6
        assert (word >> 8) & 255 == base + 3
        assert word >> 24 == base + 4


def test_decimate_short_and_long_lines():
    fill = (0x11, 0x22, 0x33)
    padding = fill_word(fill)
    assert padding == 0x33112211

    for length, complete in ((1279, 159), (1003, 125), (1000, 125), (7, 0), (0, 0)):
        words, short, long = decimate_line([(200, 100)] * length, fill)
        assert len(words) == 160
        assert words[:complete] == [0xC864C864] * complete
        assert words[complete:] == [padding] * (160 - complete)
        assert short and not long

    for length in (1281, 1287, 1300, 2000):
        words, short, long = decimate_line([(1, 2)] * 1280 + [(250, 250)] * (length - 1280), fill)
        assert words == [0x01020102] * 160
        assert long and not short

    words, short, long = decimate_line([(1, 2)] * 1280, fill)
    assert not short and not long


def test_decimate_frame_drops_extra_lines():
    lines = [[(0, 0)] * 1280] * 3 + [[(0, 0)] * 100] + [[(0, 0)] * 1280] * 796 + [[(0, 0)] * 10] * 5
    rows, short_count, long_count = decimate_frame(lines, FILL_RESET)
    assert sorted(rows) == list(range(800))
    assert (short_count, long_count) == (1, 0)


# SAMPLING

def test_lerp_identities():
    for a in range(256):
        for f in range(16):
            assert lerp(a, a, f) == a
        for b in range(256):
            assert lerp(a, b, 0) == a
            assert min(a, b) <= lerp(a, b, 7) <= max(a, b)
    assert lerp(0, 255, 8) == 128
    assert lerp(0, 255, 15) == 239


def test_bilinear_identities():
    generator = random.Random(2)
    rows = {r: [generator.randrange(1 << 32) for _ in range(160)] for r in range(4)}
    constant = {0: [0x80102010] * 160, 1: [0x80102010] * 160}
    for _ in range(200):
        ui = generator.randrange(319)
        fu = generator.randrange(16)
        fv = generator.randrange(16)
        assert sample(constant, ui, 0, ui + 1, 1, fu, fv) == (0x10, 0x20, 0x80)

        word = rows[1][ui >> 1]
        luma = (word >> 16) & 255 if ui & 1 else word & 255
        assert sample(rows, ui, 1, ui + 1, 2, 0, 0) == (luma, (word >> 8) & 255, word >> 24)

    # a clamped tap at the last column and row reads the edge pixel twice
    edge = {799: [0] * 159 + [0x44332211]}
    assert sample(edge, 319, 799, 319, 799, 9, 5) == (0x33, 0x22, 0x44)


# SEAMS

def test_seam_weights_sum_to_sixteen():
    generator = random.Random(3)
    alpha_words = [generator.randrange(1 << 32) for _ in range(512)]
    origins = CORNER_ORIGINS_RESET
    for corner in range(4):
        cx, cy = origins[corner]
        for _ in range(200):
            x = (cx + generator.randrange(128)) & 1023
            y = (cy + generator.randrange(128)) & 1023
            first = seam_lookup(corner, x, y, origins, alpha_words)
            second = seam_lookup((corner + 1) % 4, x, y, origins, alpha_words)
            assert first[0] == second[0] == corner
            assert first[1] + second[1] == 16
    for alpha in range(16):
        for value in range(256):
            assert (value * alpha >> 4) + (value * (16 - alpha) >> 4) <= value


def test_seam_block_addressing():
    origins = [(512, 0), (512, 512), (0, 512), (960, 960)]
    for corner, block_x, block_y, alpha in ((0, 5, 9, 7), (3, 31, 31, 12), (2, 0, 0, 3)):
        alpha_words = [0] * 512
        block = block_y * 32 + block_x
        alpha_words[corner * 128 + block // 8] = alpha << (4 * (block % 8))
        cx, cy = origins[corner]
        for dx in range(-4, 132, 2):
            for dy in (4 * block_y - 1, 4 * block_y, 4 * block_y + 3, 4 * block_y + 4):
                x = (cx + dx) & 1023
                y = (cy + dy) & 1023
                found = seam_lookup(corner, x, y, origins, alpha_words)
                if not (0 <= dx < 128 and 0 <= dy < 128):
                    assert found is None or found[0] != corner
                    continue
                inside = dx // 4 == block_x and dy // 4 == block_y
                assert found == (corner, alpha if inside else 0)


def test_seam_first_corner_before_second():
    origins = [(0, 0)] * 4
    alpha_words = [0x99999999] * 512
    for unit in range(4):
        assert seam_lookup(unit, 10, 10, origins, alpha_words) == (unit, 9)
    assert seam_lookup(0, 300, 300, CORNER_ORIGINS_RESET, alpha_words) is None
    assert seam_lookup(0, 10, 10, CORNER_ORIGINS_RESET, alpha_words) == (3, 7)


# UNITS

def test_address_wrap():
    cfg = UnitConfig(x0=1016, y0=2, length=16, lines=4)
    assert [unit_address(cfg, 3, i) for i in (0, 7, 8, 15)] == [(1016, 5), (1023, 5), (0, 5), (7, 5)]
    cfg.reverse = 1
    assert unit_address(cfg, 3, 0) == (1016, 1023)
    cfg.columns = 1
    cfg.x0 = 0
    cfg.y0 = 1020
    assert [unit_address(cfg, 1, i) for i in (0, 3, 4)] == [(1023, 1020), (1023, 1023), (1023, 0)]
    cfg.reverse = 0
    assert unit_address(cfg, 1, 4) == (1, 0)

    beats = render_unit(UnitConfig(x0=1016, length=16, lines=1), {}, FILL_RESET,
                        [(256, 256)] * 4, [0] * 512, unit=0)
    assert [unpack_beat(word).x for word in beats] == [1016, 1018, 1020, 1022, 0, 2, 4, 6]


@pytest.mark.parametrize('pipes', [1, 2, 4])
@pytest.mark.parametrize('swap', [False, True])
def test_exact_points_and_spans(pipes, swap):
    span = 8 // pipes
    rising = dict(n0=-40 << 16, dp=3 << 15, dl=1 << 14)
    falling = dict(n0=5 << 16, dp=-(1 << 13), dl=1 << 16)
    first, second = (falling, rising) if swap else (rising, falling)
    cfg = UnitConfig(enable=1, length=64, lines=3, w0=3 << 15, dw_p=-(1 << 11), dw_l=-(11 << 13),
                     nu0=first['n0'], dnu_p=first['dp'], dnu_l=first['dl'],
                     nv0=second['n0'], dnv_p=second['dp'], dnv_l=second['dl'])
    for pixel in unit_pixels(cfg, pipes):
        point = exact_point(cfg, pixel.j, pixel.i - pixel.i % span)
        following = exact_point(cfg, pixel.j, pixel.i - pixel.i % span + span)
        if not (point.ok and following.ok):
            assert pixel.kind == 'w_invalid'
            continue
        t = pixel.i % span
        assert pixel.u == point.u + math.floor(Fraction((following.u - point.u) * t, span))
        assert pixel.v == point.v + math.floor(Fraction((following.v - point.v) * t, span))
        outside = not (0 <= pixel.u >> 8 <= 319 and 0 <= pixel.v >> 8 <= 799)
        assert pixel.kind == ('outside' if outside else 'sample')
    kinds = {pixel.kind for pixel in unit_pixels(cfg, pipes)}
    assert kinds == {'w_invalid', 'outside', 'sample'}


def test_span_with_one_invalid_end():
    # W reaches 0 at pixel 6, so every span with an end at or past it is invalid.
    cfg = UnitConfig(length=16, lines=1, w0=6 << 16, dw_p=-(1 << 16))
    for pipes, valid in ((1, 0), (2, 4), (4, 4)):
        kinds = [pixel.kind for pixel in unit_pixels(cfg, pipes)]
        assert kinds == ['sample'] * valid + ['w_invalid'] * (16 - valid)


def test_render_identity_mapping():
    # Half an LSB of bias turns the reciprocal's round-down into exact integer coordinates.
    # An odd start column puts the two pixels of a beat in different row words.
    rows = pattern_rows(40)
    cfg = UnitConfig(enable=1, columns=1, x0=100, y0=200, length=32, lines=6,
                     nu0=(11 << 16) + 128, nv0=(20 << 16) + 128, w0=1 << 16,
                     dnu_p=1 << 16, dnv_p=0, dw_p=0, dnu_l=0, dnv_l=1 << 16, dw_l=0)
    beats = render_unit(cfg, rows, FILL_RESET, CORNER_ORIGINS_RESET, [0] * 512, unit=1)
    assert len(beats) == 6 * 16
    for n, word in enumerate(beats):
        j, i = divmod(2 * n, 32)
        r = 20 + j
        first_luma = (3 * (11 + i) + 7 * r) & 255
        second_luma = (3 * (12 + i) + 7 * r) & 255
        cb = (10 + i + r) & 255
        cr = (10 + i) ^ r
        assert unpack_beat(word) == (first_luma, second_luma, cb, cr, 100 + j, 200 + i,
                                     1, 0, 0, 0, 0, 1, 0)


def test_render_half_pixel():
    rows = pattern_rows(12)
    cfg = UnitConfig(enable=1, x0=0, y0=300, length=24, lines=2,
                     nu0=(40 << 16) + (1 << 15) + 128, nv0=(9 << 16) + 128, w0=1 << 16,
                     dnu_p=1 << 16, dnv_l=1 << 16)
    beats = render_unit(cfg, rows, FILL_RESET, CORNER_ORIGINS_RESET, [0] * 512, unit=2, pipes=4)
    for n, word in enumerate(beats):
        j, i = divmod(2 * n, 24)
        r = 9 + j
        luma = [(3 * x + 7 * r) & 255 for x in (40 + i, 41 + i, 42 + i)]
        fields = unpack_beat(word)
        assert (fields.y0, fields.y1) == ((luma[0] + luma[1] + 1) >> 1, (luma[1] + luma[2] + 1) >> 1)
        assert (fields.x, fields.y, fields.column) == (i, 300 + j, 0)


def first_pixel(u, v):
    """First pixel of a one-line unit whose coordinates are (u, v) in Q12.8."""
    cfg = UnitConfig(length=8, lines=1, nu0=u * 256 + 128, nv0=v * 256 + 128, w0=1 << 16)
    pixel = next(unit_pixels(cfg))
    assert (pixel.u, pixel.v) == (u, v)
    return pixel


def test_edge_taps_and_outside():
    pixel = first_pixel(319 * 256 + 128, 799 * 256 + 136)
    assert pixel.kind == 'sample'
    assert (pixel.ui, pixel.u1, pixel.fu, pixel.vi, pixel.v1, pixel.fv) == (319, 319, 8, 799, 799, 8)

    pixel = first_pixel(318 * 256 + 0x5F, 3 * 256 + 0x2A)
    assert (pixel.ui, pixel.u1, pixel.fu, pixel.vi, pixel.v1, pixel.fv) == (318, 319, 5, 3, 4, 2)

    pixel = first_pixel(0, 799 * 256 + 255)
    assert (pixel.kind, pixel.vi, pixel.v1, pixel.fv) == ('sample', 799, 799, 15)

    for u, v in ((320 * 256, 0), (-1, 0), (0, 800 * 256), (0, -1), (-(1 << 19), (1 << 19) - 1)):
        pixel = first_pixel(u, v)
        assert pixel.kind == 'outside' and pixel.ui is None


def test_render_fill_and_seam():
    fill = (200, 100, 50)
    origins = [(512, 0), (512, 512), (0, 512), (0, 0)]
    alpha_words = [0x55555555] * 512
    cfg = UnitConfig(enable=1, x0=120, y0=4, length=16, lines=1,
                     nu0=-(4 << 16), w0=1 << 16, dnu_p=1 << 16)
    beats = render_unit(cfg, pattern_rows(2), fill, origins, alpha_words, unit=0)
    fields = [unpack_beat(word) for word in beats]

    # unit 0 reaches corner 3 as its second corner, weight 16 - 5
    assert fields[0] == (200 * 11 >> 4, 200 * 11 >> 4, 100 * 11 >> 4, 50 * 11 >> 4,
                         120, 4, 0, 1, 0, 1, 1, 0, 3)
    assert fields[3].seam and fields[3].x == 126
    assert not fields[4].seam and fields[4].x == 128
    assert [f.fill0 for f in fields] == [1, 1, 0, 0, 0, 0, 0, 0]


# OUTPUT STREAM

def test_beat_round_trip():
    generator = random.Random(4)
    widths = (8, 8, 8, 8, 10, 10, 1, 1, 1, 1, 1, 2, 2)
    for _ in range(500):
        values = [generator.randrange(1 << width) for width in widths]
        word = beat(*values)
        assert word < 1 << 61
        assert list(unpack_beat(word)) == values
        assert beat(*unpack_beat(word)) == word
    assert beat(0, 0, 0, 0, 1, 0) == 1 << 32
    assert beat(0, 0, 0, 0, 0, 1) == 1 << 42
    assert beat(0, 0, 0, 0, 0, 0, corner=3) == 3 << 59
    with pytest.raises(ValueError):
        beat(256, 0, 0, 0, 0, 0)


def test_clear_on_first_seam_beat_of_each_frame():
    plain = beat(1, 2, 3, 4, 5, 6, unit=2)
    corner1 = beat(1, 2, 3, 4, 5, 6, seam=1, unit=1, corner=1)
    corner2 = beat(1, 2, 3, 4, 5, 6, seam=1, unit=2, corner=1)
    corner3 = beat(1, 2, 3, 4, 5, 6, seam=1, unit=3, corner=3)
    stream = [plain, corner1, corner2, corner3, corner1, corner2, corner3, plain]
    frames = [7, 7, 7, 7, 8, 7, 7, 8]
    kept = [None] * 4
    cleared = set_clear(stream, frames, kept)
    assert [unpack_beat(word).clear for word in cleared] == [0, 1, 0, 1, 1, 1, 0, 0]
    assert kept == [None, 7, None, 7]

    # the kept numbers carry over, and a stale clear bit is removed
    again = set_clear([corner3 | 1 << 54, corner1], [7, 7], kept)
    assert [unpack_beat(word).clear for word in again] == [0, 0]


# REGISTERS

def test_register_writes():
    cfg = UnitConfig(enable=1, columns=1, reverse=1, x0=640, y0=318, length=320, lines=128,
                     nu0=-1, nv0=2, w0=3, dnu_p=4, dnv_p=5, dw_p=6, dnu_l=7, dnv_l=8, dw_l=-9)
    writes = unit_writes(cfg, 2)
    assert writes[0] == (0x184, 318 << 16 | 640)
    assert writes[1] == (0x188, 128 << 16 | 320)
    assert writes[2:11] == [(0x18C + 4 * k, value) for k, value in
                            enumerate([0xFFFFFFFF, 2, 3, 4, 5, 6, 7, 8, 0xFFFFFFF7])]
    assert writes[11] == (0x180, 0b1111)
    assert unit_writes(cfg, 0, commit=False)[-1] == (0x100, 0b1101)

    writes = common_writes(FILL_RESET, CORNER_ORIGINS_RESET, [0] * 512)
    assert writes[0] == (0x01C, 0x00808010)
    assert writes[1:5] == [(0x020, 512), (0x024, 512 << 16 | 512), (0x028, 512 << 16), (0x02C, 0)]
    assert writes[-1] == (0x800 + 4 * 511, 0)


def test_config_ranges():
    for bad in (dict(length=12), dict(length=1024), dict(lines=0), dict(x0=3), dict(y0=1024)):
        cfg = UnitConfig(**{'length': 8, 'lines': 1, **bad})
        with pytest.raises(ValueError):
            next(unit_pixels(cfg))
    with pytest.raises(ValueError):
        next(unit_pixels(UnitConfig(length=8, lines=1), pipes=3))
