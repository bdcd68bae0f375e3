from dataclasses import dataclass
from typing import NamedTuple

# SIZES AND RESET VALUES

ROW_WORDS = 160
ROW_PIXELS = 320
FRAME_ROWS = 800
LINE_PIXELS = 1280
CORNER_SIZE = 128
ADDRESS_MASK = 1023

SEED = [(1 << 17) // (129 + 2 * i) for i in range(64)]

FILL_RESET = (0x10, 0x80, 0x80)  # fill_y, fill_cb, fill_cr
CORNER_ORIGINS_RESET = [(512, 0), (512, 512), (0, 512), (0, 0)]

# REGISTER OFFSETS

REG_FILL = 0x01C
REG_CORNER_ORIGIN = 0x020
REG_UNIT = 0x100
UNIT_STRIDE = 0x40
REG_UCTRL = 0x00
REG_ORIGIN = 0x04
REG_SIZE = 0x08
REG_COEFFICIENTS = 0x0C  # NU0 first, DW_L last, one word apart
REG_ALPHA = 0x800
ALPHA_WORDS = 512


# ARITHMETIC

def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def sat20(value):
    return max(-(1 << 19), min((1 << 19) - 1, value))


def lerp(a, b, f):
    return (a * (16 - f) + b * f + 8) >> 4


# DECIMATION

def fill_word(fill):
    """Row word {fill_cr, fill_y, fill_cb, fill_y} for fill = (fill_y, fill_cb, fill_cr)."""
    fill_y, fill_cb, fill_cr = fill
    return fill_cr << 24 | fill_y << 16 | fill_cb << 8 | fill_y


def decimate_group(group):
    """Row word {cr, y1, cb, y0} of eight (chroma, luma) words."""
    chroma = [word[0] for word in group]
    luma = [word[1] for word in group]
    y0 = (sum(luma[0:4]) + 2) >> 2
    y1 = (sum(luma[4:8]) + 2) >> 2
    cb = (sum(chroma[0:8:2]) + 2) >> 2
    cr = (sum(chroma[1:8:2]) + 2) >> 2
    return cr << 24 | y1 << 16 | cb << 8 | y0


def decimate_line(pairs, fill):
    """Decimate one camera line.

    pairs holds the (chroma, luma) words of the line in arrival order, after the
    odd last byte is dropped. Returns (words, short, long) with the 160 row words.
    """
    complete = min(len(pairs) // 8, ROW_WORDS)
    words = [decimate_group(pairs[8 * w:8 * w + 8]) for w in range(complete)]

    # A line with no complete group still makes a row, all fill, counted short.
    words += [fill_word(fill)] * (ROW_WORDS - complete)

    # Long is counted in words after pairing, so one odd byte past 2560 is not long.
    return words, complete < ROW_WORDS, len(pairs) > LINE_PIXELS


def decimate_frame(lines, fill):
    """Rows of one camera frame as {row: words}, with the short and long line counts.

    Lines after row 799 are dropped and not counted.
    """
    rows = {}
    short_count = 0
    long_count = 0
    for row, pairs in enumerate(lines[:FRAME_ROWS]):
        rows[row], short, long = decimate_line(pairs, fill)
        short_count += short
        long_count += long
    return rows, short_count, long_count


# UNIT REGISTERS

@dataclass
class UnitConfig:
    """Programmed registers of one unit. Numerators take signed or unsigned 32-bit values."""

    enable: int = 0
    columns: int = 0
    reverse: int = 0
    x0: int = 0
    y0: int = 0
    length: int = 0
    lines: int = 0
    nu0: int = 0
    nv0: int = 0
    w0: int = 0
    dnu_p: int = 0
    dnv_p: int = 0
    dw_p: int = 0
    dnu_l: int = 0
    dnv_l: int = 0
    dw_l: int = 0

    def coefficients(self):
        return (self.nu0, self.nv0, self.w0,
                self.dnu_p, self.dnv_p, self.dw_p,
                self.dnu_l, self.dnv_l, self.dw_l)

    def check(self):
        """Raise ValueError unless the values are inside the specified ranges."""
        problems = []
        for name in ('enable', 'columns', 'reverse'):
            if getattr(self, name) not in (0, 1):
                problems.append(f'{name} must be 0 or 1')
        if self.length % 8 or not 8 <= self.length <= 1016:
            problems.append(f'length {self.length} is not a multiple of 8 from 8 to 1016')
        if not 1 <= self.lines <= 1023:
            problems.append(f'lines {self.lines} is not from 1 to 1023')
        for name in ('x0', 'y0'):
            value = getattr(self, name)
            if value % 2 or not 0 <= value <= ADDRESS_MASK:
                problems.append(f'{name} {value} is not an even 10-bit value')
        for value in self.coefficients():
            if not -(1 << 31) <= value < 1 << 32:
                problems.append(f'coefficient {value} does not fit 32 bits')
        if problems:
            raise ValueError('; '.join(problems))


def field(value, width):
    if not 0 <= value < 1 << width:
        raise ValueError(f'{value} does not fit {width} bits')
    return value


def unit_writes(cfg, unit, commit=True):
    """APB writes (offset, value) that program unit 0..3 from cfg.

    UCTRL goes last, so its commit takes a complete programmed copy.
    """
    base = REG_UNIT + UNIT_STRIDE * unit
    writes = [
        (base + REG_ORIGIN, field(cfg.x0, 10) | field(cfg.y0, 10) << 16),
        (base + REG_SIZE, field(cfg.length, 10) | field(cfg.lines, 10) << 16),
    ]
    for index, value in enumerate(cfg.coefficients()):
        writes.append((base + REG_COEFFICIENTS + 4 * index, value & 0xFFFFFFFF))
    uctrl = field(cfg.enable, 1) | int(commit) << 1 | field(cfg.columns, 1) << 2 | field(cfg.reverse, 1) << 3
    writes.append((base + REG_UCTRL, uctrl))
    return writes


def common_writes(fill, corner_origins, alpha_words):
    """APB writes of FILL, the four CORNER_ORIGINs and the 512 ALPHA words."""
    fill_y, fill_cb, fill_cr = fill
    writes = [(REG_FILL, field(fill_y, 8) | field(fill_cb, 8) << 8 | field(fill_cr, 8) << 16)]
    for corner, (cx, cy) in enumerate(corner_origins):
        writes.append((REG_CORNER_ORIGIN + 4 * corner, field(cx, 10) | field(cy, 10) << 16))
    for index, word in enumerate(alpha_words):
        writes.append((REG_ALPHA + 4 * index, field(word, 32)))
    return writes


# PROJECTION

class ExactPoint(NamedTuple):
    nu: int
    nv: int
    w: int
    ok: bool
    u: int | None
    v: int | None


def reciprocal(nu, nv, w):
    """Projection of one exact point as (ok, u, v), u and v signed Q12.8.

    ok is False, with u and v None, when W <= 0.
    """
    nu = signed32(nu)
    nv = signed32(nv)
    w = signed32(w)
    if w <= 0:
        return False, None, None

    # normalise and seed
    e = w.bit_length() - 1
    m = (w << (30 - e)) >> 7
    r = SEED[(m >> 17) & 63] << 13

    # two Newton steps
    for _ in range(2):
        p = (m * r) >> 23
        t = (1 << 24) - p
        r = (r * t) >> 23

    # Python's >> on a negative int is the floor shift
    u = sat20((nu * r) >> (15 + e))
    v = sat20((nv * r) >> (15 + e))
    return True, u, v


def numerators(cfg, j, i):
    """(Nu, Nv, W) of pixel i of line j, modulo 2^32 and signed."""
    return (signed32(cfg.nu0 + j * cfg.dnu_l + i * cfg.dnu_p),
            signed32(cfg.nv0 + j * cfg.dnv_l + i * cfg.dnv_p),
            signed32(cfg.w0 + j * cfg.dw_l + i * cfg.dw_p))


def exact_point(cfg, j, i):
    nu, nv, w = numerators(cfg, j, i)
    ok, u, v = reciprocal(nu, nv, w)
    return ExactPoint(nu, nv, w, ok, u, v)


# UNIT PIXELS

def unit_address(cfg, j, i):
    """Output address (x, y) of pixel i of line j, with 10-bit wrap-around."""
    if cfg.columns:
        x = cfg.x0 - j if cfg.reverse else cfg.x0 + j
        y = cfg.y0 + i
    else:
        x = cfg.x0 + i
        y = cfg.y0 - j if cfg.reverse else cfg.y0 + j
    return x & ADDRESS_MASK, y & ADDRESS_MASK


@dataclass
class Pixel:
    """One pixel of a unit frame.

    kind is 'sample', 'outside' or 'w_invalid'. u and v are None for 'w_invalid',
    and the tap fields are None unless kind is 'sample'.
    """

    j: int
    i: int
    x: int
    y: int
    kind: str
    u: int | None = None
    v: int | None = None
    ui: int | None = None
    vi: int | None = None
    u1: int | None = None
    v1: int | None = None
    fu: int | None = None
    fv: int | None = None


def unit_pixels(cfg, pipes=2):
    """Yield a Pixel for every pixel of a unit frame, in rendering order.

    pipes is RECIP_PIPES (1, 2 or 4) and sets the span S = 8 // pipes.
    """
    if pipes not in (1, 2, 4):
        raise ValueError(f'pipes {pipes} is not 1, 2 or 4')
    cfg.check()
    span = 8 // pipes
    shift = span.bit_length() - 1

    for j in range(cfg.lines):
        points = [exact_point(cfg, j, i) for i in range(0, cfg.length + 1, span)]
        for k in range(cfg.length // span):
            a = points[k]
            b = points[k + 1]
            for t in range(span):
                i = k * span + t
                x, y = unit_address(cfg, j, i)
                if not (a.ok and b.ok):
                    yield Pixel(j, i, x, y, 'w_invalid')
                    continue

                # interpolate
                u = a.u + (((b.u - a.u) * t) >> shift)
                v = a.v + (((b.v - a.v) * t) >> shift)

                # taps
                ui = u >> 8
                vi = v >> 8
                if ui < 0 or ui > ROW_PIXELS - 1 or vi < 0 or vi > FRAME_ROWS - 1:
                    yield Pixel(j, i, x, y, 'outside', u, v)
                    continue
                u1 = min(ui + 1, ROW_PIXELS - 1)
                v1 = min(vi + 1, FRAME_ROWS - 1)
                yield Pixel(j, i, x, y, 'sample', u, v, ui, vi, u1, v1, (u >> 4) & 15, (v >> 4) & 15)


# SAMPLING

def tap(rows, x, r):
    """(Y, Cb, Cr) of decimated pixel x of row r."""
    word = rows[r][x >> 1]
    luma = (word >> 16) & 255 if x & 1 else word & 255
    return luma, (word >> 8) & 255, (word >> 24) & 255


def sample(rows, ui, vi, u1, v1, fu, fv):
    """Bilinear sample (Y, Cb, Cr). rows maps a row index to its 160 words."""
    top_left = tap(rows, ui, vi)
    top_right = tap(rows, u1, vi)
    bottom_left = tap(rows, ui, v1)
    bottom_right = tap(rows, u1, v1)
    out = []
    for channel in range(3):
        top = lerp(top_left[channel], top_right[channel], fu)
        bottom = lerp(bottom_left[channel], bottom_right[channel], fu)
        out.append(lerp(top, bottom, fv))
    return tuple(out)


# SEAMS

def seam_lookup(unit, x, y, corner_origins, alpha_words):
    """(corner, weight) of the pixel at (x, y) for a unit, or None outside its corners.

    corner_origins holds four (cx, cy), alpha_words the 512 ALPHA words.
    """
    for corner in (unit, (unit + 3) % 4):
        cx, cy = corner_origins[corner]

        # The 10-bit differences are used for the block too, so a corner may wrap past 1023.
        dx = (x - cx) & ADDRESS_MASK
        dy = (y - cy) & ADDRESS_MASK
        if dx >= CORNER_SIZE or dy >= CORNER_SIZE:
            continue

        block = (dy >> 2) * 32 + (dx >> 2)
        word = alpha_words[corner * 128 + (block >> 3)]
        alpha = (word >> (4 * (block & 7))) & 15
        return corner, alpha if corner == unit else 16 - alpha
    return None


# OUTPUT BEATS

BEAT_LAYOUT = (
    ('y0', 0, 8),
    ('y1', 8, 8),
    ('cb', 16, 8),
    ('cr', 24, 8),
    ('x', 32, 10),
    ('y', 42, 10),
    ('column', 52, 1),
    ('seam', 53, 1),
    ('clear', 54, 1),
    ('fill0', 55, 1),
    ('fill1', 56, 1),
    ('unit', 57, 2),
    ('corner', 59, 2),
)
CLEAR_BIT = 54


class BeatFields(NamedTuple):
    y0: int
    y1: int
    cb: int
    cr: int
    x: int
    y: int
    column: int = 0
    seam: int = 0
    clear: int = 0
    fill0: int = 0
    fill1: int = 0
    unit: int = 0
    corner: int = 0


def beat(y0, y1, cb, cr, x, y, column=0, seam=0, clear=0, fill0=0, fill1=0, unit=0, corner=0):
    """64-bit beat from its fields. Bits 63:61 are 0."""
    values = BeatFields(y0, y1, cb, cr, x, y, column, seam, clear, fill0, fill1, unit, corner)
    word = 0
    for (name, low, width), value in zip(BEAT_LAYOUT, values):
        if not 0 <= value < 1 << width:
            raise ValueError(f'beat field {name} = {value} does not fit {width} bits')
        word |= int(value) << low
    return word


def unpack_beat(word):
    """BeatFields of a 64-bit beat. Bits 63:61 are not returned, so compare whole words to check them."""
    return BeatFields(*((word >> low) & ((1 << width) - 1) for _, low, width in BEAT_LAYOUT))


# UNIT FRAMES

def render_unit(cfg, rows, fill, corner_origins, alpha_words, unit, pipes=2):
    """Beats of one unit frame in stream order, when no row is late.

    Every clear bit is 0; set_clear sets them on a merged stream.
    """
    beats = []
    pixels = unit_pixels(cfg, pipes)

    # Consecutive pixels pair up because every line has an even length.
    for first, second in zip(pixels, pixels):
        values = []
        for pixel in (first, second):
            if pixel.kind == 'sample':
                values.append(sample(rows, pixel.ui, pixel.vi, pixel.u1, pixel.v1, pixel.fu, pixel.fv))
            else:
                values.append(tuple(fill))
        (y0, cb, cr), (y1, _, _) = values

        # seam weighting
        seam = seam_lookup(unit, first.x, first.y, corner_origins, alpha_words)
        corner = 0  # The field is not specified without seam, and 0 is driven here.
        if seam is not None:
            corner, weight = seam
            y0, y1, cb, cr = ((value * weight) >> 4 for value in (y0, y1, cb, cr))

        beats.append(beat(y0, y1, cb, cr, first.x, first.y,
                          column=cfg.columns,
                          seam=int(seam is not None),
                          fill0=int(first.kind != 'sample'),
                          fill1=int(second.kind != 'sample'),
                          unit=unit,
                          corner=corner))
    return beats


def set_clear(beats, frames, kept=None):
    """Set the clear bits of beats given in stream order, after arbitration.

    frames[n] is the unit frame number (FRAME_COUNT at the unit's frame start) of
    beats[n]. kept holds the last seam frame number of each corner, None after
    core_rst_n. It is updated in place, so later calls continue the stream.
    """
    if kept is None:
        kept = [None] * 4
    out = []
    for word, frame in zip(beats, frames, strict=True):
        word &= ~(1 << CLEAR_BIT)
        fields = unpack_beat(word)
        if fields.seam:
            frame &= 0xFFFF
            if kept[fields.corner] != frame:
                word |= 1 << CLEAR_BIT
            kept[fields.corner] = frame
        out.append(word)
    return out
