from collections import namedtuple
from fractions import Fraction

# SIZES AND WIDTHS
ELECTRODES = 4
TAPS = 16
PHASES = 64
SETS = 2
LANES = 8
GROUPS = PHASES // LANES
MACRO_LANES = 4

SAMPLE_BITS = 12
SUM_BITS = 14
TAP_BITS = 16
PEAK_BITS = 34
PRODUCT_BITS = 32
TOTAL_BITS = 16
CONSTANT_BITS = 21
RESULT_BITS = 14
THRESHOLD_BITS = 32
ERROR_BITS = 4
ACC_BITS = 16

UNIT = 16384
UNIT_SHIFT = 14
FIT_SHIFT = 16
SAMPLE_MAX = 2047
SAMPLE_MIN = -2048
PRETRIGGER_MAX = 8

SERVO_RESET = 0x8000
PHASE_RESET = 0x80

# SPI WINDOWS
TEMPLATE_BASE = 0x1000
FIT_BASE = 0x2000
RING_BASE = 0x4000
RESULT_BASE = 0x6000


# FIELDS

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def field(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def require(value, bits, name):
    if not fits(value, bits):
        raise ValueError(f"{name} = {value} does not fit {bits} signed bits")
    return value


# WINDOW

def effective_pretrigger(register):
    return min(register & 0xF, PRETRIGGER_MAX)


def window_start(trigger, pretrigger, offset):
    return trigger - effective_pretrigger(pretrigger) + offset


def window(stream, first):
    if first < 0 or first + TAPS > len(stream):
        raise IndexError(f"window at {first} leaves the stream")
    return [[stream[first + t][e] for t in range(TAPS)] for e in range(ELECTRODES)]


# SUM AND FLAGS

def sample_sum(x):
    total = [sum(x[e][t] for e in range(ELECTRODES)) for t in range(TAPS)]
    return [require(value, SUM_BITS, "s[t]") for value in total]


def full_scale(x):
    return [any(x[e][t] in (SAMPLE_MAX, SAMPLE_MIN) for e in range(ELECTRODES))
            for t in range(TAPS)]


# CORRELATION AND PEAK

def correlate(s, h):
    values = [sum(s[t] * h[p][t] for t in range(TAPS)) for p in range(PHASES)]
    return [require(value, PEAK_BITS, "c_p") for value in values]


def peak(c):
    best = 0
    for p in range(1, PHASES):
        if c[p] > c[best]:
            best = p
    return best, c[best]


def is_valid(peak_value, threshold, any_full_scale):
    # The signed peak is compared with the unsigned threshold as plain integers.
    return peak_value > field(threshold, THRESHOLD_BITS) and not any_full_scale


# FIT

def fit_electrode(samples, h, c1, c2, c3):
    product = require(sum(h[t] * samples[t] for t in range(TAPS)), PRODUCT_BITS, "H_e")
    total = require(sum(samples), TOTAL_BITS, "X_e")
    g = product >> UNIT_SHIFT
    amplitude = saturate((c1 * g - c2 * total) >> FIT_SHIFT, RESULT_BITS)
    baseline = saturate((c3 * total - c2 * g) >> FIT_SHIFT, RESULT_BITS)
    return amplitude, baseline


def round_nearest(value):
    # Ties go away from zero.
    if value >= 0:
        return int(value + Fraction(1, 2))
    return -int(-value + Fraction(1, 2))


def fit_constants(h, gain):
    gain = Fraction(gain)
    s1 = Fraction(sum(h), UNIT)
    s2 = Fraction(sum(v * v for v in h), UNIT * UNIT)
    d = TAPS * s2 - s1 * s1
    scale = Fraction(1 << FIT_SHIFT) / (gain * d)
    constants = (round_nearest(scale * TAPS), round_nearest(scale * s1), round_nearest(scale * s2))
    for name, value in zip(("c1", "c2", "c3"), constants):
        require(value, CONSTANT_BITS, name)
    return constants


# BUNCH

Result = namedtuple("Result", "peak_index peak_value full_scale valid amplitude baseline")


def process(x, h, constants, threshold):
    s = sample_sum(x)
    flags = full_scale(x)
    p, value = peak(correlate(s, h))
    any_full_scale = any(flags)
    valid = is_valid(value, threshold, any_full_scale)
    amplitude = []
    baseline = []
    for e in range(ELECTRODES):
        c1, c2, c3 = constants[p][e]
        a, b = fit_electrode(x[e], h[p], c1, c2, c3)
        amplitude.append(a)
        baseline.append(b)
    return Result(p, value, any_full_scale, valid, amplitude, baseline)


# RECORDS

def pack_results(values):
    word = 0
    for e, value in enumerate(values):
        word |= field(value, RESULT_BITS) << (RESULT_BITS * e)
    return word


def record_words(result, bunch):
    word0 = pack_results(result.amplitude)
    word0 |= result.peak_index << 56
    word0 |= int(result.full_scale) << 62
    word0 |= int(result.valid) << 63
    word1 = pack_results(result.baseline)
    word1 |= field(bunch, 8) << 56
    return word0, word1


def unpack_record(word0, word1):
    amplitude = [signed(word0 >> (RESULT_BITS * e), RESULT_BITS) for e in range(ELECTRODES)]
    baseline = [signed(word1 >> (RESULT_BITS * e), RESULT_BITS) for e in range(ELECTRODES)]
    return {
        "amplitude": amplitude,
        "baseline": baseline,
        "peak_index": (word0 >> 56) & 0x3F,
        "full_scale": (word0 >> 62) & 1,
        "valid": (word0 >> 63) & 1,
        "bunch": (word1 >> 56) & 0xFF,
    }


def ring_word(x, t, pretrigger):
    word = 0
    for e in range(ELECTRODES):
        word |= field(x[e][t], SAMPLE_BITS) << (SAMPLE_BITS * e)
    word |= field(sample_sum(x)[t], SUM_BITS) << 48
    word |= int(full_scale(x)[t]) << 62
    word |= int(t == effective_pretrigger(pretrigger)) << 63
    return word


# SERVO

def servo_error(peak_index, target):
    return signed((peak_index % 16) - field(target, 4), ERROR_BITS)


def servo_step(state, peak_index, valid, enable, kp, ki, target):
    acc, error_prev = state
    if not (valid and enable):
        return state
    error = servo_error(peak_index, target)
    acc = acc + field(kp, 8) * (error - error_prev) + field(ki, 8) * error
    acc = min(max(acc, 0), (1 << ACC_BITS) - 1)
    return acc, error


def servo_reset():
    return SERVO_RESET, 0


def servo_load(phase_init):
    return field(phase_init, 8) << 8, 0


def phase_code(state):
    return state[0] >> 8


# MEMORY IMAGES

def template_index(macro, set_index, group, tap):
    return macro << 8 | set_index << 7 | group << 4 | tap


def template_words(h_sets):
    words = [0] * (2 * SETS * GROUPS * TAPS)
    for macro in range(2):
        for set_index in range(SETS):
            for group in range(GROUPS):
                for tap in range(TAPS):
                    word = 0
                    for k in range(MACRO_LANES):
                        p = LANES * group + MACRO_LANES * macro + k
                        value = require(h_sets[set_index][p][tap], TAP_BITS, "h_p[t]")
                        word |= field(value, TAP_BITS) << (TAP_BITS * k)
                    words[template_index(macro, set_index, group, tap)] = word
    return words


def templates_from_words(words):
    h_sets = [[[0] * TAPS for _ in range(PHASES)] for _ in range(SETS)]
    for macro in range(2):
        for set_index in range(SETS):
            for group in range(GROUPS):
                for tap in range(TAPS):
                    word = words[template_index(macro, set_index, group, tap)]
                    for k in range(MACRO_LANES):
                        p = LANES * group + MACRO_LANES * macro + k
                        h_sets[set_index][p][tap] = signed(word >> (TAP_BITS * k), TAP_BITS)
    return h_sets


def fit_index(set_index, p, e):
    return set_index << 8 | p << 2 | e


def fit_word(c1, c2, c3, spare=0):
    word = field(c1, CONSTANT_BITS)
    word |= field(c2, CONSTANT_BITS) << CONSTANT_BITS
    word |= field(c3, CONSTANT_BITS) << (2 * CONSTANT_BITS)
    return word | (spare & 1) << 63


def constants_from_words(words):
    constants = [[[None] * ELECTRODES for _ in range(PHASES)] for _ in range(SETS)]
    for set_index in range(SETS):
        for p in range(PHASES):
            for e in range(ELECTRODES):
                word = words[fit_index(set_index, p, e)]
                constants[set_index][p][e] = tuple(
                    signed(word >> (CONSTANT_BITS * k), CONSTANT_BITS) for k in range(3))
    return constants


# SPI ADDRESSES

def template_address(macro, set_index, group, tap, half):
    return TEMPLATE_BASE | template_index(macro, set_index, group, tap) << 1 | half


def fit_address(set_index, p, e, half):
    return FIT_BASE | fit_index(set_index, p, e) << 1 | half


def ring_address(window_number, t, half):
    return RING_BASE | (window_number % 256) << 5 | t << 1 | half


def result_address(bunch, word, half):
    return RESULT_BASE | (bunch % 256) << 2 | word << 1 | half
