"""Bit-exact reference model of the equalizer arithmetic."""

from dataclasses import dataclass, field

import numpy as np

POINTS = 512
INDEX_BITS = 9
SAMPLE_MIN = -32768
SAMPLE_MAX = 32767
TWIDDLE_ONE = 16384

QPSK_LEVEL = 11585
QAM_INNER = 5181
QAM_OUTER = 15543
QAM_THRESHOLD = 10362

# FORWARD STEP TABLE
# A twiddle step holds (factor, modulus, high bit, low bit) for
# e = factor * (p mod modulus) * (b_high + 2 * b_low).
FORWARD_STEPS = (
    ("F1", "butterfly", 256),
    ("F2", "rotate", (8, 7)),
    ("F3", "butterfly", 128),
    ("F4", "twiddle", (1, 128, 8, 7)),
    ("F5", "butterfly", 64),
    ("F6", "rotate", (6, 5)),
    ("F7", "butterfly", 32),
    ("F8", "twiddle", (4, 32, 6, 5)),
    ("F9", "butterfly", 16),
    ("F10", "rotate", (4, 3)),
    ("F11", "butterfly", 8),
    ("F12", "twiddle", (16, 8, 4, 3)),
    ("F13", "butterfly", 4),
    ("F14", "rotate", (2, 1)),
    ("F15", "butterfly", 2),
    ("F16", "twiddle", (64, 2, 2, 1)),
    ("F17", "butterfly", 1),
)

INVERSE_STEPS = tuple(reversed(FORWARD_STEPS))

INVERSE_HALVING_SPANS = (2, 8, 32)


# ROUNDING AND SATURATION

def round_shift(value, shift):
    value = np.asarray(value, dtype=np.int64)
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    value = np.asarray(value, dtype=np.int64)
    events = int(np.count_nonzero(value > SAMPLE_MAX) + np.count_nonzero(value < SAMPLE_MIN))
    return np.clip(value, SAMPLE_MIN, SAMPLE_MAX), events


def complex_product(a_re, a_im, b_re, b_im):
    return a_re * b_re - a_im * b_im, a_re * b_im + a_im * b_re


# INDEX HELPERS

def bit_reverse(index, bits=INDEX_BITS):
    index = np.asarray(index, dtype=np.int64)
    result = np.zeros_like(index)
    for bit in range(bits):
        result |= ((index >> bit) & 1) << (bits - 1 - bit)
    return result


BITREV = bit_reverse(np.arange(POINTS))


def bit(position, number):
    return (position >> number) & 1


# TWIDDLE TABLES

def round_nearest(value):
    return np.floor(np.asarray(value) + 0.5).astype(np.int64)


def twiddle_table(inverse=False):
    angle = 2.0 * np.pi * np.arange(POINTS) / POINTS
    real = round_nearest(np.cos(angle) * TWIDDLE_ONE)
    imag = -round_nearest(np.sin(angle) * TWIDDLE_ONE)
    if inverse:
        imag = -imag
    return real, imag


def twiddle_exponents(factor, modulus, high, low):
    position = np.arange(POINTS, dtype=np.int64)
    return factor * (position % modulus) * (bit(position, high) + 2 * bit(position, low))


# TRANSFORM STEPS

def butterfly(real, imag, span, halve):
    shape = real.shape
    real = real.reshape(shape[:-1] + (POINTS // (2 * span), 2, span))
    imag = imag.reshape(real.shape)
    sum_re = real[..., 0, :] + real[..., 1, :]
    sum_im = imag[..., 0, :] + imag[..., 1, :]
    diff_re = real[..., 0, :] - real[..., 1, :]
    diff_im = imag[..., 0, :] - imag[..., 1, :]
    shift = 1 if halve else 0
    events = 0
    outputs = []
    for value in (sum_re, sum_im, diff_re, diff_im):
        value, count = sat16(round_shift(value, shift))
        outputs.append(value)
        events += count
    real = np.stack((outputs[0], outputs[2]), axis=-2).reshape(shape)
    imag = np.stack((outputs[1], outputs[3]), axis=-2).reshape(shape)
    return real, imag, events


def rotate(real, imag, high, low, inverse):
    position = np.arange(POINTS)
    mask = (bit(position, high) & bit(position, low)) == 1
    real = real.copy()
    imag = imag.copy()
    if inverse:
        negated, events = sat16(-imag[..., mask])
        real[..., mask], imag[..., mask] = negated, real[..., mask]
    else:
        negated, events = sat16(-real[..., mask])
        real[..., mask], imag[..., mask] = imag[..., mask], negated
    return real, imag, events


def twiddle(real, imag, exponents, table):
    mask = exponents != 0
    w_re = table[0][exponents[mask]]
    w_im = table[1][exponents[mask]]
    product_re, product_im = complex_product(real[..., mask], imag[..., mask], w_re, w_im)
    product_re, events_re = sat16(round_shift(product_re, 14))
    product_im, events_im = sat16(round_shift(product_im, 14))
    real = real.copy()
    imag = imag.copy()
    real[..., mask] = product_re
    imag[..., mask] = product_im
    return real, imag, events_re + events_im


def transform(real, imag, inverse=False, table=None):
    """Run the array form of either transform; returns (real, imag, saturation events)."""
    if table is None:
        table = twiddle_table(inverse)
    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    steps = INVERSE_STEPS if inverse else FORWARD_STEPS
    events = 0
    for _, kind, argument in steps:
        if kind == "butterfly":
            halve = (argument in INVERSE_HALVING_SPANS) if inverse else True
            real, imag, count = butterfly(real, imag, argument, halve)
        elif kind == "rotate":
            real, imag, count = rotate(real, imag, argument[0], argument[1], inverse)
        else:
            real, imag, count = twiddle(real, imag, twiddle_exponents(*argument), table)
        events += count
    return real, imag, events


def forward_transform(real, imag, table=None):
    """Natural order in, bit-reversed order out, DFT / 512."""
    return transform(real, imag, False, table)


def inverse_transform(real, imag, table=None):
    """Bit-reversed order in, natural order out, 64 * IDFT."""
    return transform(real, imag, True, table)


# COEFFICIENT WORD

COEFFICIENTS = 10
SETTINGS_SHIFT = 240


@dataclass
class Settings:
    stronger: int
    qam: tuple
    pair_count: int

    @property
    def weaker(self):
        return 1 - self.stronger


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_settings(stronger, qam0, qam1, pair_count):
    return (stronger & 1) | (qam0 & 1) << 1 | (qam1 & 1) << 2 | (pair_count & 0xFF) << 4


def unpack_settings(word):
    field = (word >> SETTINGS_SHIFT) & 0xFFFF
    count = (field >> 4) & 0xFF
    return Settings(field & 1, ((field >> 1) & 1, (field >> 2) & 1), count if count else 256)


def pack_word(real, imag, settings=0):
    """real, imag: the ten Q2.10 integers of one bin."""
    word = 0
    for index in range(COEFFICIENTS):
        word |= (int(real[index]) & 0xFFF) << (24 * index)
        word |= (int(imag[index]) & 0xFFF) << (24 * index + 12)
    return word | (settings & 0xFFFF) << SETTINGS_SHIFT


def unpack_words(words):
    """Returns (real, imag) arrays of shape (10, 512)."""
    real = np.zeros((COEFFICIENTS, POINTS), dtype=np.int64)
    imag = np.zeros((COEFFICIENTS, POINTS), dtype=np.int64)
    for k, word in enumerate(words):
        for index in range(COEFFICIENTS):
            real[index, k] = to_signed(word >> (24 * index), 12)
            imag[index, k] = to_signed(word >> (24 * index + 12), 12)
    return real, imag


def mmse_index(stream):
    return 2 * stream, 2 * stream + 1


def single_index(stream):
    return (4, 5, 6) if stream == 0 else (7, 8, 9)


# SPECTRUM AND SOFT WORDS

def pack_spectrum(spectrum):
    """spectrum: (512, 4) integers Y0 I, Y0 Q, Y1 I, Y1 Q."""
    values = []
    for row in np.asarray(spectrum, dtype=np.int64):
        value = 0
        for index, component in enumerate(row):
            value |= (int(component) & 0xFFF) << (12 * index)
        values.append(value)
    return values


def unpack_spectrum(values):
    return np.array([[to_signed(value >> (12 * index), 12) for index in range(4)] for value in values],
                    dtype=np.int64)


def pack_soft(real, imag):
    return [(int(i) & 0xFFFF) << 16 | (int(r) & 0xFFFF) for r, i in zip(real, imag)]


# MULTIPLY ARRAY

def multiply_pass0(coef, row, y):
    first, second = row
    real_a, imag_a = complex_product(coef[0][first], coef[1][first], y[:, 0], y[:, 1])
    real_b, imag_b = complex_product(coef[0][second], coef[1][second], y[:, 2], y[:, 3])
    real, events_re = sat16(round_shift(real_a + real_b, 6))
    imag, events_im = sat16(round_shift(imag_a + imag_b, 6))
    return real, imag, events_re + events_im


def multiply_cancel(coef, row, y, s_re, s_im):
    first, second, cross = row
    real_a, imag_a = complex_product(coef[0][first], coef[1][first], y[:, 0], y[:, 1])
    real_b, imag_b = complex_product(coef[0][second], coef[1][second], y[:, 2], y[:, 3])
    real_x, imag_x = complex_product(coef[0][cross], coef[1][cross], s_re, s_im)
    real, events_re = sat16(round_shift(2 * (real_a + real_b) - real_x, 7))
    imag, events_im = sat16(round_shift(2 * (imag_a + imag_b) - imag_x, 7))
    return real, imag, events_re + events_im


# SLICER AND REMODULATOR

def slice_component(value, qam):
    value = np.asarray(value, dtype=np.int64)
    if not qam:
        return np.where(value < 0, 1, 2)
    return np.where(value < -QAM_THRESHOLD, 0,
                    np.where(value < 0, 1, np.where(value < QAM_THRESHOLD, 2, 3)))


def level(code, qam):
    table = np.array([-QAM_OUTER, -QAM_INNER, QAM_INNER, QAM_OUTER] if qam
                     else [0, -QPSK_LEVEL, QPSK_LEVEL, 0], dtype=np.int64)
    return table[np.asarray(code)]


def slicer(real, imag, qam):
    """Returns decision words (I code in 1:0, Q code in 3:2) and the error energy."""
    code_re = slice_component(real, qam)
    code_im = slice_component(imag, qam)
    error_re = real - level(code_re, qam)
    error_im = imag - level(code_im, qam)
    accumulator = int(np.sum(error_re * error_re + error_im * error_im))
    return code_re | code_im << 2, int(round_shift(accumulator, 12))


def remodulate(decisions, qam):
    decisions = np.asarray(decisions)
    return level(decisions & 3, qam), level((decisions >> 2) & 3, qam)


# PAIR

@dataclass
class PairResult:
    soft: list
    soft_re: np.ndarray
    soft_im: np.ndarray
    energies: tuple
    saturations: int
    events: dict = field(default_factory=dict)
    decisions: dict = field(default_factory=dict)


def natural_to_bitrev(real, imag):
    return real[BITREV], imag[BITREV]


def equalize_pair(spectrum, words):
    """spectrum: (512, 4) integers of one pair; words: the packet's 512 coefficient words."""
    y = np.asarray(spectrum, dtype=np.int64)
    coef = unpack_words(words)
    settings = unpack_settings(words[0])
    stronger, weaker = settings.stronger, settings.weaker
    qam_s, qam_w = settings.qam[stronger], settings.qam[weaker]
    events = {}
    decisions = {}
    energies = {}

    def inverse_job(name, z_re, z_im, qam):
        soft_re, soft_im, count = inverse_transform(*natural_to_bitrev(z_re, z_im))
        events[name + " inverse"] = count
        decisions[name], energies[name] = slicer(soft_re, soft_im, qam)
        return soft_re, soft_im

    def forward_job(name, source, qam):
        out_re, out_im, count = forward_transform(*remodulate(decisions[source], qam))
        events[name + " forward"] = count
        s_re = np.empty(POINTS, dtype=np.int64)
        s_im = np.empty(POINTS, dtype=np.int64)
        s_re[BITREV] = out_re
        s_im[BITREV] = out_im
        return s_re, s_im

    # pass 0
    z_re, z_im, events["P0S multiply"] = multiply_pass0(coef, mmse_index(stronger), y)
    inverse_job("P0S", z_re, z_im, qam_s)
    z_re, z_im, events["P0W multiply"] = multiply_pass0(coef, mmse_index(weaker), y)
    inverse_job("P0W", z_re, z_im, qam_w)

    # step 1
    s_re, s_im = forward_job("F1", "P0S", qam_s)
    z_re, z_im, events["C1 multiply"] = multiply_cancel(coef, single_index(weaker), y, s_re, s_im)
    c1_re, c1_im = inverse_job("C1", z_re, z_im, qam_w)

    # step 2
    s_re, s_im = forward_job("F2", "C1", qam_w)
    z_re, z_im, events["C2 multiply"] = multiply_cancel(coef, single_index(stronger), y, s_re, s_im)
    c2_re, c2_im = inverse_job("C2", z_re, z_im, qam_s)

    soft_re = np.concatenate((c1_re, c2_re))
    soft_im = np.concatenate((c1_im, c2_im))
    return PairResult(
        soft=pack_soft(soft_re, soft_im),
        soft_re=soft_re,
        soft_im=soft_im,
        energies=tuple(energies[name] for name in ("P0S", "P0W", "C1", "C2")),
        saturations=sum(events.values()),
        events=events,
        decisions=decisions,
    )
