#!/usr/bin/env python3
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sarod_model as model  # noqa: E402


# HAND-WORKED BUNCH
# Phase 5 is a one-sample doublet (16384, -16384 at taps 3 and 4) and every other phase is zero,
# so S1 = 0, S2 = 2, D = 32, c1 = 32768, c2 = 0 and c3 = 4096, and each value below follows by hand.

def hand_templates():
    h = [[0] * model.TAPS for _ in range(model.PHASES)]
    h[5][3] = 16384
    h[5][4] = -16384
    return h


def hand_window():
    x = [[10] * 16, [-3] * 16, [0] * 16, [0] * 16]
    x[0][3], x[0][4] = 110, -90
    x[1][3], x[1][4] = -54, 47
    x[3][3], x[3][4] = 100, -101
    return x


def hand_constants():
    constants = [[(0, 0, 0)] * model.ELECTRODES for _ in range(model.PHASES)]
    constants[5] = [(32768, 0, 4096)] * model.ELECTRODES
    return constants


def test_fit_constants_by_hand():
    assert model.fit_constants(hand_templates()[5], 1) == (32768, 0, 4096)
    assert model.fit_constants(hand_templates()[5], 2) == (16384, 0, 2048)


def test_hand_worked_bunch():
    x = hand_window()
    assert model.sample_sum(x)[3] == 156
    assert model.sample_sum(x)[4] == -144

    result = model.process(x, hand_templates(), hand_constants(), 4915199)
    assert result.peak_index == 5
    assert result.peak_value == 4915200
    assert result.valid and not result.full_scale

    # Electrode 1 has G = -101 and X = -49, where flooring and truncation differ.
    assert result.amplitude == [100, -51, 0, 100]
    assert result.baseline == [10, -4, 0, -1]

    word0, word1 = model.record_words(result, 0x2A)
    assert word0 == 0x8501_9000_0FF3_4064, hex(word0)
    assert word1 == 0x2AFF_FC00_0FFF_000A, hex(word1)
    assert model.ring_word(x, 3, 3) == 0x809C_0640_00FC_A06E


def test_threshold_is_strict():
    x = hand_window()
    result = model.process(x, hand_templates(), hand_constants(), 4915200)
    assert not result.valid
    assert model.record_words(result, 0)[0] >> 63 == 0


def test_full_scale():
    x = hand_window()
    x[2][7] = 2047
    result = model.process(x, hand_templates(), hand_constants(), 0)
    assert result.full_scale and not result.valid
    assert model.ring_word(x, 7, 3) >> 62 == 1
    assert model.ring_word(x, 6, 3) >> 62 == 0
    x[2][7] = -2048
    assert model.full_scale(x)[7]
    x[2][7] = 2046
    assert not any(model.full_scale(x))
    x[2][7] = -2047
    assert not any(model.full_scale(x))


def test_threshold_unsigned():
    assert not model.is_valid(-10, 0x8000_0000, False)
    assert not model.is_valid(5, -1, False)
    assert model.is_valid(1 << 32, 0xFFFF_FFFF, False)
    assert not model.is_valid(0xFFFF_FFFF, 0xFFFF_FFFF, False)


# CORRELATION

def test_peak_tie_takes_lowest():
    assert model.peak([0] * model.PHASES) == (0, 0)
    c = [-7] * model.PHASES
    c[9] = 12
    c[40] = 12
    assert model.peak(c) == (9, 12)
    assert model.peak([-5] * 63 + [-4]) == (63, -4)


def test_correlation_extremes():
    s = [-8192] * model.TAPS
    h = [[-32768] * model.TAPS for _ in range(model.PHASES)]
    assert model.correlate(s, h)[0] == 1 << 32
    assert model.fits(1 << 32, model.PEAK_BITS)


# FIT

def test_fit_saturates():
    samples = [0] * model.TAPS
    samples[3], samples[4] = 2047, -2048
    h = hand_templates()[5]
    assert model.fit_electrode(samples, h, 1_000_000, 0, 0)[0] == 8191
    assert model.fit_electrode(samples, h, -1_000_000, 0, 0)[0] == -8192
    flat = [2047] * model.TAPS
    assert model.fit_electrode(flat, h, 0, 0, 1_000_000)[1] == 8191
    assert model.fit_electrode(flat, h, 0, 0, -1_000_000)[1] == -8192


def test_fit_recovers_amplitude():
    rng = random.Random(7)
    h = [round(16384 * v) for v in (0, 0, 0.1, 0.5, 1.0, 0.3, -0.6, -0.8, -0.3, -0.05, 0, 0, 0, 0, 0, 0)]
    c1, c2, c3 = model.fit_constants(h, 1)
    for _ in range(50):
        amplitude = rng.randint(-1500, 1500)
        baseline = rng.randint(-60, 60)
        samples = [round(amplitude * v / 16384) + baseline for v in h]
        a, b = model.fit_electrode(samples, h, c1, c2, c3)
        assert abs(a - amplitude) <= 2 and abs(b - baseline) <= 1, (amplitude, baseline, a, b)


# SERVO

def test_servo_error_wraps():
    assert model.servo_error(0, 8) == -8
    assert model.servo_error(15, 8) == 7
    assert model.servo_error(63, 0) == -1
    assert model.servo_error(21, 5) == 0
    assert model.servo_error(16 + 12, 5) == 7
    assert model.servo_error(16 + 13, 5) == -8


def test_servo_steps():
    state = model.servo_reset()
    assert model.phase_code(state) == 0x80
    state = model.servo_step(state, 13, True, True, 10, 20, 5)
    assert state == (32768 - 80 - 160, -8)
    state = model.servo_step(state, 14, True, True, 10, 20, 5)
    assert state == (32528 + 10 - 140, -7)
    assert model.servo_step(state, 3, False, True, 10, 20, 5) == state
    assert model.servo_step(state, 3, True, False, 10, 20, 5) == state


def test_servo_clamps():
    assert model.servo_step((100, 0), 13, True, True, 0, 255, 5) == (0, -8)
    assert model.servo_step((65500, 0), 12, True, True, 0, 255, 5) == (65535, 7)
    assert model.servo_step((65535, 7), 13, True, True, 255, 0, 5) == (65535 - 255 * 15, -8)
    assert model.servo_load(0x12) == (0x1200, 0)


# MEMORY IMAGES AND ADDRESSES

def test_template_image():
    rng = random.Random(3)
    h_sets = [[[rng.randint(-32768, 32767) for _ in range(model.TAPS)] for _ in range(model.PHASES)]
              for _ in range(model.SETS)]
    h_sets[1][13][7] = -2
    words = model.template_words(h_sets)
    assert len(words) == 512
    assert (words[0x197] >> 16) & 0xFFFF == 0xFFFE
    assert model.templates_from_words(words) == h_sets


def test_fit_image():
    word = model.fit_word(-1, 1048575, -1048576, 1)
    assert word == 0x8000_0000_0000_0000 | (0x100000 << 42) | (0x0FFFFF << 21) | 0x1FFFFF
    words = [word] * 512
    assert model.constants_from_words(words)[1][63][3] == (-1, 1048575, -1048576)


def test_addresses():
    assert model.template_address(1, 1, 7, 15, 1) == 0x13FF
    assert model.fit_address(1, 63, 3, 1) == 0x23FF
    assert model.ring_address(255, 15, 1) == 0x5FFF
    assert model.ring_address(256, 0, 0) == 0x4000
    assert model.result_address(255, 1, 1) == 0x63FF
    assert model.effective_pretrigger(9) == 8
    assert model.effective_pretrigger(0x14) == 4


def main():
    if not __debug__:
        print("assertions are disabled, so no test can run")
        return 1
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
