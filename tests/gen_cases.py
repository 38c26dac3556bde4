#!/usr/bin/env python3
import argparse
import filecmp
import math
import os
import random
import sys
import tempfile
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import sarod_model as model  # noqa: E402

CASES = os.path.join(HERE, "cases")
FILES = ("adc_stream.hex", "triggers.hex", "accept.hex", "templates.hex", "fit.hex",
         "params.hex", "expect.hex", "ring.hex", "fit_stress.hex", "expect_stress.hex")

SEED = 4117
OFFSETS = range(-2, 3)

# PULSE AND TEMPLATES
LOBE_WIDTH = 0.6            # Gaussian sigma of each lobe, samples
LOBE_SPACING = 1.4          # samples between the two lobes
LOBE_RATIO = 0.8            # second lobe against the first
TEMPLATE_ORIGIN = 6.0       # midpoint between the lobes of phase 0, in taps
ARRIVAL = 1.5               # midpoint after the trigger sample at bunch phase 0
SET_SCALES = (Fraction(1), Fraction(1, 2))
GAINS = (Fraction(1031, 1000), Fraction(962, 1000), Fraction(1018, 1000), Fraction(977, 1000))

# STREAM
HEAD = 200
SPACING = 125
TAIL = 150
NOISE = 1.5
BASELINE_SPAN = 40

# REGISTERS
PRETRIGGER = 6
KP = 0xB4
KI = 0xFF
TARGET = 5
PHASE_INIT = 0xE0

# STRESS CONSTANTS
STRESS_SEED = 5309
STRESS_SCALES = (1, 2, 3)   # nominal constants times this, before the carry search
CONSTANT_LIMIT = (1 << (model.CONSTANT_BITS - 1)) - 1
CARRY_BIT = 7               # the low product bit whose carry the search puts across bit 16
CARRY_SEARCH = 8192         # steps of the search for one term

# SCHEDULE
RANDOM_SECTION = 16
SPECIALS = {3: "clip", 5: "weak", 7: "spike", 9: "empty", 11: "near", 13: "marginal", 14: "dead"}
UP_SECTION = 8
DOWN_SECTION = 33
CLOSE_GROUPS = ((8,), (30,), (60,), (8, 30))


def lobes(t):
    first = math.exp(-(t + LOBE_SPACING / 2) ** 2 / (2 * LOBE_WIDTH ** 2))
    second = math.exp(-(t - LOBE_SPACING / 2) ** 2 / (2 * LOBE_WIDTH ** 2))
    return first - LOBE_RATIO * second


# The second lobe is kept smaller than the first, as a lossy stripline gives it, so that the
# templates have a nonzero sum and the c2 terms of the fit carry weight.
DOUBLET_PEAK = max(lobes(step / 1000) for step in range(-3000, 3001))


def doublet(t):
    return lobes(t) / DOUBLET_PEAK


def round_half_up(value):
    return math.floor(value + 0.5)


def require(condition, *message):
    if not condition:
        raise RuntimeError("case check failed: " + " ".join(str(part) for part in message))


def make_templates():
    h_sets = []
    for scale in SET_SCALES:
        phases = []
        for p in range(model.PHASES):
            centre = TEMPLATE_ORIGIN + p / 16
            phases.append([round_half_up(float(scale) * model.UNIT * doublet(t - centre))
                           for t in range(model.TAPS)])
        h_sets.append(phases)
    return h_sets


def make_constants(h_sets):
    return [[[model.fit_constants(h_sets[s][p], GAINS[e]) for e in range(model.ELECTRODES)]
             for p in range(model.PHASES)] for s in range(model.SETS)]


def fit_image(constants):
    words = [0] * (model.SETS * model.PHASES * model.ELECTRODES)
    for s in range(model.SETS):
        for p in range(model.PHASES):
            for e in range(model.ELECTRODES):
                # Bit 63 is set where p + e is odd because processing must ignore it.
                spare = (p + e) & 1
                words[model.fit_index(s, p, e)] = model.fit_word(*constants[s][p][e], spare)
    return words


# BUNCH PHASE FOR A GIVEN RESIDUE

def nominal_peak(h, phase, offset):
    centre = model.effective_pretrigger(PRETRIGGER) + ARRIVAL + phase - offset
    s = [round_half_up(1000 * doublet(t - centre)) for t in range(model.TAPS)]
    return model.peak(model.correlate(s, h))[0]


def phase_for_residue(h_sets, residue):
    steps = 256
    good = []
    for step in range(steps):
        phase = step / steps
        peaks = {nominal_peak(h_sets[s], phase, d) % 16 for s in range(model.SETS) for d in (-1, 0, 1)}
        good.append(peaks == {residue})
    best_start, best_length = 0, 0
    for start in range(steps):
        length = 0
        while length < steps and good[(start + length) % steps]:
            length += 1
        if length > best_length:
            best_start, best_length = start, length
    if best_length < 8:
        raise RuntimeError(f"no stable bunch phase for residue {residue}")
    centre = (best_start + best_length // 2) % steps
    return centre / steps, best_length / steps


# SCHEDULE

def random_charge(rng):
    charge = rng.uniform(750, 900)
    u = rng.uniform(-0.3, 0.3)
    v = rng.uniform(-0.3, 0.3)
    return [charge * (1 + u + v), charge * (1 - u + v), charge * (1 - u - v), charge * (1 + u - v)]


def make_schedule(rng, h_sets):
    up_residue = (TARGET + 7) % 16
    down_residue = (TARGET + 8) % 16
    up_phase, up_width = phase_for_residue(h_sets, up_residue)
    down_phase, down_width = phase_for_residue(h_sets, down_residue)

    bunches = []
    trigger = HEAD
    for k in range(RANDOM_SECTION):
        kind = SPECIALS.get(k, "normal")
        amplitude = random_charge(rng)
        if kind == "clip":
            amplitude[1] = 2600.0
        elif kind == "weak":
            amplitude = [a / 30 for a in amplitude]
        elif kind == "near":
            amplitude = [1850.0, 500.0, 500.0, 500.0]
        elif kind == "marginal":
            amplitude = [a / 7 for a in amplitude]
        elif kind in ("empty", "dead"):
            amplitude = None
        bunches.append(dict(trigger=trigger, kind=kind, phase=rng.random(), amplitude=amplitude,
                            accept=1, section="random"))
        trigger += SPACING

    for section, count, phase, width in (("up", UP_SECTION, up_phase, up_width),
                                         ("down", DOWN_SECTION, down_phase, down_width)):
        for _ in range(count):
            jitter = rng.uniform(-width / 4, width / 4)
            bunches.append(dict(trigger=trigger, kind="normal", phase=(phase + jitter) % 1,
                                amplitude=random_charge(rng), accept=1, section=section))
            trigger += SPACING
    sustained = len(bunches)

    for gaps in CLOSE_GROUPS:
        bunches.append(dict(trigger=trigger, kind="normal", phase=rng.random(),
                            amplitude=random_charge(rng), accept=1, section="close"))
        for gap in gaps:
            bunches.append(dict(trigger=trigger + gap, kind="normal", phase=rng.random(),
                                amplitude=random_charge(rng), accept=0, section="close"))
        trigger += SPACING
    bunches.append(dict(trigger=trigger, kind="normal", phase=rng.random(),
                        amplitude=random_charge(rng), accept=1, section="close"))
    samples = trigger + TAIL
    return bunches, sustained, samples


# ADC STREAM

def make_stream(rng, bunches, samples):
    baselines = [rng.randint(-BASELINE_SPAN, BASELINE_SPAN) for _ in range(model.ELECTRODES)]
    analog = [[baselines[e] + rng.gauss(0.0, NOISE) for e in range(model.ELECTRODES)]
              for _ in range(samples)]
    for bunch in bunches:
        if bunch["amplitude"] is None:
            continue
        centre = bunch["trigger"] + ARRIVAL + bunch["phase"]
        for n in range(math.floor(centre) - 6, math.floor(centre) + 8):
            shape = doublet(n - centre)
            for e in range(model.ELECTRODES):
                analog[n][e] += bunch["amplitude"][e] * shape
    stream = [[min(max(round_half_up(value), model.SAMPLE_MIN), model.SAMPLE_MAX) for value in row]
              for row in analog]

    pretrigger = model.effective_pretrigger(PRETRIGGER)
    for bunch in bunches:
        first = bunch["trigger"] - pretrigger
        region = range(first + min(OFFSETS) - 2, first + max(OFFSETS) + model.TAPS + 2)
        if bunch["kind"] == "spike":
            stream[first][2] = model.SAMPLE_MIN
        elif bunch["kind"] == "dead":
            for n in region:
                stream[n] = [0] * model.ELECTRODES
        elif bunch["kind"] == "near":
            # Put the largest and smallest samples one count inside full scale.
            high = max(region, key=lambda n: stream[n][0])
            low = min(region, key=lambda n: stream[n][0])
            require(stream[high][0] < model.SAMPLE_MAX and stream[low][0] > model.SAMPLE_MIN,
                    "near bunch already at full scale")
            stream[high][0] = model.SAMPLE_MAX - 1
            stream[low][0] = model.SAMPLE_MIN + 1
    return stream


# EXPECTATIONS

def evaluate(stream, bunches, h_sets, constants, threshold):
    results = []
    for bunch in bunches:
        row = {}
        for s in range(model.SETS):
            for d in OFFSETS:
                first = model.window_start(bunch["trigger"], PRETRIGGER, d)
                x = model.window(stream, first)
                row[s, d] = model.process(x, h_sets[s], constants[s], threshold)
        results.append(row)
    return results


def choose_threshold(stream, bunches, h_sets, constants):
    k = next(k for k, bunch in enumerate(bunches) if bunch["kind"] == "marginal")
    first = model.window_start(bunches[k]["trigger"], PRETRIGGER, 0)
    x = model.window(stream, first)
    return model.process(x, h_sets[0], constants[0], 0).peak_value


def check_classes(bunches, results):
    for k, (bunch, row) in enumerate(zip(bunches, results)):
        kind = bunch["kind"]
        for (s, d), result in row.items():
            near = d in (-1, 0, 1)
            if kind == "normal" and near:
                require(result.valid, k, s, d, "normal bunch not valid")
            if kind in ("weak", "empty", "dead", "clip"):
                require(not result.valid, k, s, d, f"{kind} bunch valid")
            if kind == "clip":
                require(result.full_scale, k, s, d, "clipped bunch not at full scale")
            if kind == "near":
                require(not result.full_scale, k, s, d, "near bunch at full scale")
                if near:
                    require(result.valid, k, s, d, "near bunch not valid")
            if kind == "spike":
                require(result.full_scale == (d <= 0), k, s, d, "spike flag")
                if d == 1:
                    require(result.valid, k, s, d, "spike bunch not valid outside the spike")
            if kind == "dead":
                require(result.peak_index == 0 and result.peak_value == 0, k, s, d, "dead window")
            if kind == "marginal" and s == 0 and d == 0:
                require(not result.valid, k, s, d, "marginal bunch valid at its own threshold")
            if bunch["section"] in ("up", "down") and near:
                expected = 7 if bunch["section"] == "up" else -8
                require(model.servo_error(result.peak_index, TARGET) == expected, k, s, d, "drift error")


def servo_track(bunches, results, s, d):
    state = model.servo_load(PHASE_INIT)
    codes = []
    for bunch, row in zip(bunches, results):
        if not bunch["accept"]:
            continue
        result = row[s, d]
        state = model.servo_step(state, result.peak_index, result.valid, 1, KP, KI, TARGET)
        codes.append(state[0])
    return codes


# STRESS CONSTANTS
# A second fit image drives the fit into sat14 at both limits and puts the
# low bits of its products just under a multiple of 65536, where a wrong
# product bit below bit 16 moves the result. The templates and the stream are
# those of the nominal cases.

def electrode_sums(x, h):
    return sum(h[t] * x[t] for t in range(model.TAPS)) >> model.UNIT_SHIFT, sum(x)


def carries(first, second):
    # Setting product bit CARRY_BIT of the first term moves the result by one.
    difference = first - second
    low = difference & 0xFFFF
    result = difference >> model.FIT_SHIFT
    return (low >= 0x10000 - (1 << CARRY_BIT) and not (first >> CARRY_BIT) & 1
            and -(1 << (model.RESULT_BITS - 1)) <= result < (1 << (model.RESULT_BITS - 1)) - 1)


def fit_carries(g, total, c1, c2, c3):
    return carries(c1 * g, c2 * total) or carries(c3 * total, c2 * g)


def clamp_constant(value):
    return min(max(value, -CONSTANT_LIMIT - 1), CONSTANT_LIMIT)


def search_constant(start, factor, second):
    # The constant nearest start whose product with factor carries against second.
    for step in range(CARRY_SEARCH):
        for value in (start + step, start - step):
            value = clamp_constant(value)
            if carries(value * factor, second):
                return value
    return start


def stress_entries(stream, bunches, sustained, h_sets, s):
    entries = {}
    for k in range(sustained):
        for d in (-1, 0, 1):
            x = model.window(stream, model.window_start(bunches[k]["trigger"], PRETRIGGER, d))
            p = model.process(x, h_sets[s], [[(0, 0, 0)] * model.ELECTRODES] * model.PHASES, 0).peak_index
            entries.setdefault(p, []).append(x)
    return entries


def make_stress_constants(stream, bunches, sustained, h_sets, nominal):
    rng = random.Random(STRESS_SEED)
    constants = [[[None] * model.ELECTRODES for _ in range(model.PHASES)] for _ in range(model.SETS)]
    for s in range(model.SETS):
        entries = stress_entries(stream, bunches, sustained, h_sets, s)
        for p in range(model.PHASES):
            h = h_sets[s][p]
            for e in range(model.ELECTRODES):
                c1, c2, c3 = nominal[s][p][e]
                if (p + e) % 4 == 3:
                    # Saturating entry, with its sign alternating over the phases
                    sign = 1 if (p // 4) % 2 == 0 else -1
                    constants[s][p][e] = (sign * CONSTANT_LIMIT, -sign * (1 << 19), c3)
                    continue
                scale = rng.choice(STRESS_SCALES)
                c1, c2, c3 = (clamp_constant(scale * c) for c in (c1, c2, c3))
                windows = entries.get(p, [])
                if windows:
                    # Electrode e aims its amplitude at window 2e and its baseline at 2e + 1.
                    g, total = electrode_sums(windows[(2 * e) % len(windows)][e], h)
                    c1 = search_constant(c1, g, c2 * total)
                    g, total = electrode_sums(windows[(2 * e + 1) % len(windows)][e], h)
                    c3 = search_constant(c3, total, c2 * g)
                constants[s][p][e] = (c1, c2, c3)
    return constants


def stress_summary(stream, bunches, sustained, h_sets, constants, threshold):
    # Per offset: sustained bunches with a carry term, and fields at either limit.
    counts = {}
    for d in (-1, 0, 1):
        carried = 0
        limits = set()
        for k in range(sustained):
            x = model.window(stream, model.window_start(bunches[k]["trigger"], PRETRIGGER, d))
            result = model.process(x, h_sets[0], constants[0], threshold)
            p = result.peak_index
            carried += any(fit_carries(*electrode_sums(x[e], h_sets[0][p]), *constants[0][p][e])
                           for e in range(model.ELECTRODES))
            for value in result.amplitude + result.baseline:
                if value in (-(1 << (model.RESULT_BITS - 1)), (1 << (model.RESULT_BITS - 1)) - 1):
                    limits.add(value)
        counts[d] = (carried, limits)
    return counts


# FILES

def write_lines(folder, name, lines):
    with open(os.path.join(folder, name), "w", newline="\n") as handle:
        handle.write("\n".join(lines) + "\n")


def nibble(value):
    return model.field(value, 4)


def expect_lines(results):
    lines = []
    for k, row in enumerate(results):
        for s in range(model.SETS):
            for d in OFFSETS:
                result = row[s, d]
                word0, word1 = model.record_words(result, 0)
                peak = model.field(result.peak_value, model.PEAK_BITS)
                lines.append(f"{k:04x} {s:x} {nibble(d):x} {word0:016x} {word1:016x} {peak:09x}")
    return lines


def write_cases(folder):
    rng = random.Random(SEED)
    h_sets = make_templates()
    template_words = model.template_words(h_sets)
    fit_words = fit_image(make_constants(h_sets))

    # Read both images back so that the expectations use exactly what is loaded.
    h_loaded = model.templates_from_words(template_words)
    constants = model.constants_from_words(fit_words)
    require(h_loaded == h_sets, "template image does not read back")

    bunches, sustained, samples = make_schedule(rng, h_loaded)
    stream = make_stream(rng, bunches, samples)
    threshold = choose_threshold(stream, bunches, h_loaded, constants)
    results = evaluate(stream, bunches, h_loaded, constants, threshold)
    check_classes(bunches, results)
    codes = servo_track(bunches, results, 0, 0)
    require(0 in codes and 65535 in codes, "servo does not reach both limits")

    write_lines(folder, "adc_stream.hex",
                [f"{model.field(x3, 12):03x}{model.field(x2, 12):03x}"
                 f"{model.field(x1, 12):03x}{model.field(x0, 12):03x}" for x0, x1, x2, x3 in stream])
    write_lines(folder, "triggers.hex", [f"{bunch['trigger']:04x}" for bunch in bunches])
    write_lines(folder, "accept.hex", [f"{bunch['accept']:x}" for bunch in bunches])
    write_lines(folder, "templates.hex", [f"{word:016x}" for word in template_words])
    write_lines(folder, "fit.hex", [f"{word:016x}" for word in fit_words])
    params = (PRETRIGGER, threshold, KP, KI, TARGET, PHASE_INIT, samples, len(bunches), sustained)
    write_lines(folder, "params.hex", [f"{value:08x}" for value in params])

    write_lines(folder, "expect.hex", expect_lines(results))

    ring = []
    for k, bunch in enumerate(bunches):
        for d in OFFSETS:
            x = model.window(stream, model.window_start(bunch["trigger"], PRETRIGGER, d))
            for t in range(model.TAPS):
                ring.append(f"{k:04x} {nibble(d):x} {t:x} {model.ring_word(x, t, PRETRIGGER):016x}")
    write_lines(folder, "ring.hex", ring)

    nominal = make_constants(h_loaded)
    stress_words = fit_image(make_stress_constants(stream, bunches, sustained, h_loaded, nominal))
    stress = model.constants_from_words(stress_words)
    stress_counts = stress_summary(stream, bunches, sustained, h_loaded, stress, threshold)
    for d, (carried, limits) in stress_counts.items():
        require(carried >= sustained // 4, "stress constants: only", carried, "carry bunches at offset", d)
        require(len(limits) == 2, "stress constants: sat14 limits reached at offset", d, sorted(limits))
    write_lines(folder, "fit_stress.hex", [f"{word:016x}" for word in stress_words])
    write_lines(folder, "expect_stress.hex", expect_lines(evaluate(stream, bunches, h_loaded, stress, threshold)))

    return bunches, results, sustained, samples, threshold, stress_counts


# SUMMARY

def summary(bunches, results, sustained, samples, threshold, stress_counts):
    accepted = sum(bunch["accept"] for bunch in bunches)
    print(f"samples {samples}, triggers {len(bunches)} ({accepted} accepted, "
          f"{len(bunches) - accepted} overruns), sustained {sustained}, threshold {threshold:#x}")
    kinds = {}
    for bunch in bunches:
        kinds[bunch["kind"]] = kinds.get(bunch["kind"], 0) + 1
    print("kinds " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    for s in range(model.SETS):
        for d in OFFSETS:
            rows = [row[s, d] for bunch, row in zip(bunches, results) if bunch["accept"]]
            valid = sum(result.valid for result in rows)
            full = sum(result.full_scale for result in rows)
            codes = servo_track(bunches, results, s, d)
            amplitude = max(abs(a) for result in rows for a in result.amplitude)
            print(f"set {s} offset {d:+d}: valid {valid}, invalid {len(rows) - valid}, "
                  f"full scale {full}, servo at 0 {codes.count(0)}, at 65535 {codes.count(65535)}, "
                  f"largest |A| {amplitude}")
    for d, (carried, limits) in stress_counts.items():
        print(f"stress constants, set 0 offset {d:+d}: {carried} of {sustained} sustained bunches with a carry "
              f"term, sat14 limits {' and '.join(str(limit) for limit in sorted(limits))}")


def check(folder):
    with tempfile.TemporaryDirectory() as scratch:
        write_cases(scratch)
        differ = [name for name in FILES
                  if not os.path.exists(os.path.join(folder, name))
                  or not filecmp.cmp(os.path.join(scratch, name), os.path.join(folder, name), shallow=False)]
    for name in differ:
        print(f"differs from a fresh run: {name}")
    return 1 if differ else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=CASES)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    if args.check:
        status = check(args.out)
        print("cases up to date" if status == 0 else "cases out of date, rerun tests/gen_cases.py")
        return status
    os.makedirs(args.out, exist_ok=True)
    summary(*write_cases(args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
