# ==============================================================================
# apd_model.py
# Bit-exact reference model of nefyn_apd
# ==============================================================================

from dataclasses import dataclass, field

import numpy as np

# ==============================================================================
# Constants
# ==============================================================================

FRAME_SIZE = 256
PAIRS_PER_ROW = FRAME_SIZE // 2
HALF_SAMPLES = FRAME_SIZE // 2
WINDOW_COUNT = 11
SEQUENCE_ORDER = 9
SEQUENCE_LENGTH = 1 << SEQUENCE_ORDER

PHASE_INCREMENTS = (
    87381, 82782, 78643, 74898, 71494, 68385, 65536, 62915,
    60495, 58254, 56174, 54237, 52429, 50738, 49152, 47663,
)

QUARTER_WAVE = (
    2047, 2046, 2045, 2041, 2037, 2032, 2025, 2017, 2008, 1997, 1986, 1973, 1959,
    1944, 1927, 1910, 1891, 1871, 1850, 1828, 1805, 1781, 1756, 1729, 1702, 1674,
    1644, 1614, 1582, 1550, 1517, 1483, 1447, 1411, 1375, 1337, 1299, 1259, 1219,
    1179, 1137, 1095, 1052, 1009,  965,  920,  875,  830,  783,  737,  690,  642,
     594,  546,  497,  449,  399,  350,  300,  251,  201,  151,  100,   50,    0,
)

CORDIC_ANGLES = (
    131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
    652, 326, 163, 81, 41, 20, 10, 5,
)

ENTRY_VALID = 0x8000
INDEX_MASK = 0x1FF

STATUS_TABLE_MISSING = 1 << 0
STATUS_X_INVALID     = 1 << 1
STATUS_X_MISMATCH    = 1 << 2
STATUS_X_ADJUSTED    = 1 << 3
STATUS_Y_INVALID     = 1 << 4
STATUS_Y_MISMATCH    = 1 << 5
STATUS_Y_ADJUSTED    = 1 << 6

X_POSITION_LSB = 71
Y_POSITION_LSB = 46
X_PITCH_LSB    = 30
Y_PITCH_LSB    = 14


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) % (1 << bits)) - half


# ==============================================================================
# Scale code and inverse table
# ==============================================================================

def de_bruijn(order=SEQUENCE_ORDER):
    # Lyndon words in lexicographic order, concatenated
    word = [0] * (order + 1)
    sequence = []

    def extend(t, period):
        if t > order:
            if order % period == 0:
                sequence.extend(word[1:period + 1])
            return
        word[t] = word[t - period]
        extend(t + 1, period)
        for symbol in range(word[t - period] + 1, 2):
            word[t] = symbol
            extend(t + 1, t)

    extend(1, 1)
    return sequence


def window_value(sequence, start):
    value = 0
    for offset in range(SEQUENCE_ORDER):
        value = (value << 1) | sequence[(start + offset) % len(sequence)]
    return value


def inverse_table(sequence):
    table = [0] * SEQUENCE_LENGTH
    for start in range(SEQUENCE_LENGTH):
        centre = (start + SEQUENCE_ORDER // 2) % SEQUENCE_LENGTH
        table[window_value(sequence, start)] = ENTRY_VALID | centre
    return table


# ==============================================================================
# Pixel pairs
# ==============================================================================

def frame_from_pairs(pairs):
    words = np.asarray(pairs, dtype=np.int64).reshape(FRAME_SIZE, PAIRS_PER_ROW)
    frame = np.empty((FRAME_SIZE, FRAME_SIZE), dtype=np.int64)
    frame[:, 0::2] = words & 0x3FF
    frame[:, 1::2] = (words >> 10) & 0x3FF
    return frame


def pairs_from_frame(frame):
    pixels = np.asarray(frame, dtype=np.int64)
    words = pixels[:, 0::2] | (pixels[:, 1::2] << 10)
    return words.reshape(-1)


# ==============================================================================
# Profiles
# ==============================================================================

def profiles(frame, black_level):
    pixels = np.asarray(frame, dtype=np.int64)
    assert pixels.shape == (FRAME_SIZE, FRAME_SIZE)
    assert pixels.min() >= 0 and pixels.max() <= 1023
    assert 0 <= black_level <= 1023

    corrected = np.where(pixels >= black_level, pixels - black_level, 0)
    column = [int(v) for v in corrected.sum(axis=0)]
    row = [int(v) for v in corrected.sum(axis=1)]
    total = int(corrected.sum())
    mean = total >> 8
    return column, row, total, mean


# ==============================================================================
# Correlation
# ==============================================================================

def cosine(index):
    if index <= 64:
        return QUARTER_WAVE[index]
    if index <= 128:
        return -QUARTER_WAVE[128 - index]
    if index <= 192:
        return -QUARTER_WAVE[index - 128]
    return QUARTER_WAVE[256 - index]


def sine(index):
    return cosine((index - 64) % 256)


def correlate(samples, increment, first, last):
    # The angle is counted from sample 0 even when the range starts later
    in_phase = 0
    quadrature = 0
    for n in range(first, last + 1):
        index = ((n * increment) % (1 << 20)) >> 12
        in_phase += samples[n] * cosine(index)
        quadrature += samples[n] * sine(index)
    assert -(1 << 39) <= in_phase < (1 << 39)
    assert -(1 << 39) <= quadrature < (1 << 39)
    return in_phase, quadrature


# ==============================================================================
# CORDIC
# ==============================================================================

def phase(in_phase, quadrature):
    if in_phase < 0:
        x, y, z = -in_phase, -quadrature, 1 << 19
    else:
        x, y, z = in_phase, quadrature, 0

    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        z %= 1 << 20
        assert -(1 << 41) <= x < (1 << 41) and -(1 << 41) <= y < (1 << 41)

    return wrap(z >> 4, 16)


# ==============================================================================
# Axis processing
# ==============================================================================

@dataclass
class Axis:
    profile: list
    samples: list = field(default_factory=list)
    sweep: list = field(default_factory=list)
    magnitudes: list = field(default_factory=list)
    K: int = 0
    INC: int = 0
    IK: int = 0
    QK: int = 0
    PS: int = 0
    half_results: tuple = ()
    P0: int = 0
    P1: int = 0
    D: int = 0
    F: int = 0
    PITCH: int = 0
    CR: int = 0
    UC: int = 0
    C: int = 0
    CS: int = 0
    lines: list = field(default_factory=list)
    windows: list = field(default_factory=list)
    areas: list = field(default_factory=list)
    bits: list = field(default_factory=list)
    W0: int = 0
    WM: int = 0
    WP: int = 0
    E0: int = None
    EM: int = None
    EP: int = None
    IDX: int = 0
    DC: int = 0
    ADJ: int = 0
    invalid: bool = False
    mismatch: bool = False
    adjusted: bool = False
    POS: int = 0


def sweep_and_pick(axis):
    best = -1
    for k, increment in enumerate(PHASE_INCREMENTS):
        in_phase, quadrature = correlate(axis.samples, increment, 0, FRAME_SIZE - 1)
        magnitude = abs(in_phase) + abs(quadrature)
        axis.sweep.append((in_phase, quadrature))
        axis.magnitudes.append(magnitude)
        if magnitude > best:
            best = magnitude
            axis.K = k

    axis.INC = PHASE_INCREMENTS[axis.K]
    axis.IK, axis.QK = axis.sweep[axis.K]
    axis.PS = phase(axis.IK, axis.QK)


def refine(axis):
    first_half = correlate(axis.samples, axis.INC, 0, HALF_SAMPLES - 1)
    second_half = correlate(axis.samples, axis.INC, HALF_SAMPLES, FRAME_SIZE - 1)
    axis.half_results = (first_half, second_half)
    axis.P0 = phase(*first_half)
    axis.P1 = phase(*second_half)

    # Refined pitch
    axis.D = wrap(axis.P0 - axis.P1, 16)
    axis.F = axis.INC + (axis.D >> 3)
    axis.PITCH = (1 << 31) // axis.F
    assert 0 < axis.PITCH < (1 << 16)

    # Centre phase
    axis.CR = wrap(255 * axis.INC + 16 * axis.D - 32 * axis.P0, 21)


def slice_lines(axis, threshold):
    # Centre line from the sweep
    axis.UC = 255 * axis.INC - 32 * axis.PS
    axis.C = (axis.UC + (1 << 20)) >> 21
    axis.CS = axis.UC - axis.C * (1 << 21)
    assert -(1 << 20) <= axis.CS < (1 << 20)

    # Line areas
    axis.areas = [0] * WINDOW_COUNT
    for n in range(FRAME_SIZE):
        u = 2 * n * axis.INC - 32 * axis.PS
        line = (u + (1 << 20)) >> 21
        window = line - axis.C + 5
        inside = 0 <= window < WINDOW_COUNT
        axis.lines.append(line)
        axis.windows.append(window if inside else None)
        if inside:
            axis.areas[window] = wrap(axis.areas[window] + axis.profile[n] - threshold, 24)

    # Windows
    axis.bits = [1 if area > 0 else 0 for area in axis.areas]
    axis.W0 = bits_to_window(axis.bits[1:10])
    axis.WM = bits_to_window(axis.bits[0:9])
    axis.WP = bits_to_window(axis.bits[2:11])


def bits_to_window(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


def decode(axis, table, table_loaded):
    axis.DC = axis.CR - axis.CS
    if table_loaded:
        axis.E0 = table[axis.W0]
        axis.EM = table[axis.WM]
        axis.EP = table[axis.WP]
        axis.IDX = axis.E0 & INDEX_MASK
        axis.invalid = not axis.E0 & ENTRY_VALID
        axis.mismatch = not (axis.EM & ENTRY_VALID
                             and axis.EP & ENTRY_VALID
                             and axis.EM & INDEX_MASK == (axis.IDX - 1) % SEQUENCE_LENGTH
                             and axis.EP & INDEX_MASK == (axis.IDX + 1) % SEQUENCE_LENGTH)

        if axis.DC < -(1 << 20):
            axis.ADJ = 1
        elif axis.DC > (1 << 20):
            axis.ADJ = -1
        else:
            axis.ADJ = 0
    else:
        axis.IDX = 0
        axis.ADJ = 0
        axis.invalid = True
        axis.mismatch = True

    axis.adjusted = axis.ADJ != 0
    axis.POS = ((axis.IDX + axis.ADJ) * (1 << 16) + (axis.CR >> 5)) % (1 << 25)


def process_axis(profile, mean, threshold, table, table_loaded):
    axis = Axis(profile=list(profile))
    axis.samples = [value - mean for value in axis.profile]
    assert all(-(1 << 18) <= s < (1 << 18) for s in axis.samples)

    sweep_and_pick(axis)
    refine(axis)
    slice_lines(axis, threshold)
    decode(axis, table, table_loaded)
    return axis


# ==============================================================================
# Record
# ==============================================================================

@dataclass
class FrameResult:
    column_profile: list
    row_profile: list
    total: int
    mean: int
    x: Axis
    y: Axis
    table_missing: bool
    status: int
    record: int


def pack_status(x, y, table_missing):
    status = 0
    if table_missing:
        status |= STATUS_TABLE_MISSING
    if x.invalid:
        status |= STATUS_X_INVALID
    if x.mismatch:
        status |= STATUS_X_MISMATCH
    if x.adjusted:
        status |= STATUS_X_ADJUSTED
    if y.invalid:
        status |= STATUS_Y_INVALID
    if y.mismatch:
        status |= STATUS_Y_MISMATCH
    if y.adjusted:
        status |= STATUS_Y_ADJUSTED
    return status


def pack_record(x, y, status):
    return ((x.POS << X_POSITION_LSB)
            | (y.POS << Y_POSITION_LSB)
            | (x.PITCH << X_PITCH_LSB)
            | (y.PITCH << Y_PITCH_LSB)
            | status)


def process_frame(frame, black_level, threshold, table, table_loaded):
    assert 0 <= threshold < (1 << 18)
    assert len(table) == SEQUENCE_LENGTH

    column, row, total, mean = profiles(frame, black_level)
    x = process_axis(column, mean, threshold, table, table_loaded)
    y = process_axis(row, mean, threshold, table, table_loaded)

    table_missing = not table_loaded
    status = pack_status(x, y, table_missing)
    record = pack_record(x, y, status)
    return FrameResult(column, row, total, mean, x, y, table_missing, status, record)

