#!/usr/bin/env python3
import argparse
import math
import random
import sys
from collections import Counter
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import csi_model  # noqa: E402
from csi_model import CsiModel, ENTRIES, ENTRY_INDEX, ORDER, rne, reciprocal  # noqa: E402

# the fixed-point one-step error may exceed double precision RLS by this much
MARGIN_DB = 3.0
# coefficients in Q4.12 alone leave about -77 dB on a noise-free channel
FLOOR_DB = -70.0
WARMUP = 100


class CheckFailed(Exception):
    pass


def matrix(link):
    values = numpy.zeros((ORDER, ORDER), dtype=complex)
    scale = 2.0 ** (link.E - 30)
    for i in range(ORDER):
        for j in range(ORDER):
            word = link.entry(i, j)
            values[i, j] = complex(word[0], word[1]) * scale
    return values


def check_state(link):
    """P Hermitian with a real diagonal and positive definite, giving its eigenvalues"""
    for i in range(ORDER):
        if link.M[ENTRY_INDEX[(i, i)]][1] != 0:
            raise CheckFailed(f"diagonal entry {i} has imaginary part {link.M[ENTRY_INDEX[(i, i)]][1]}")
    if not 0 <= link.E <= 25:
        raise CheckFailed(f"exponent {link.E} out of range")
    values = matrix(link)
    if not numpy.array_equal(values, values.conj().T):
        raise CheckFailed("P is not Hermitian")
    eigenvalues = numpy.linalg.eigvalsh(values)
    if eigenvalues[0] <= 0:
        raise CheckFailed(f"P not positive definite, smallest eigenvalue {eigenvalues[0]:.3e}, E {link.E}")
    return eigenvalues


def check_rounding():
    cases = [((5, 1), 2), ((7, 1), 4), ((-5, 1), -2), ((-7, 1), -4), ((10, 2), 2), ((6, 2), 2),
             ((-6, 2), -2), ((9, 2), 2), ((11, 2), 3), ((123, 0), 123), ((-(1 << 39), 39), -1)]
    for (value, shift), expected in cases:
        if rne(value, shift) != expected:
            raise CheckFailed(f"rne({value}, {shift}) gives {rne(value, shift)}, expected {expected}")
    for value in range(-4096, 4097):
        for shift in (1, 3, 12):
            if rne(-value, shift) != -rne(value, shift):
                raise CheckFailed(f"rne not symmetric at {value}, {shift}")
    return "ties to even and symmetric"


def check_reciprocal():
    # q is at most 4 x 2^31, from four terms of two full-scale products each
    worst = 0.0
    for m in range(3, 8):
        for E in (0, 12, 25):
            for q in [0] + [min(int(1.07 ** k), 1 << 33) for k in range(1, 350)]:
                rh, sr = reciprocal(q, E, m)
                if not (1 << 14) <= rh < (1 << 15) or not 0 <= sr <= 17:
                    raise CheckFailed(f"reciprocal out of range: q {q} E {E} m {m} rh {rh} sr {sr}")
                g = (1 - 2.0 ** -m) + q * 2.0 ** (E - 43)
                error = abs(rh * 2.0 ** (-14 - sr) * g - 1)
                worst = max(worst, error)
    if worst > 2.0 ** -13:
        raise CheckFailed(f"reciprocal relative error {worst:.2e} above 2^-13")
    return f"worst relative error {worst:.2e} ({math.log2(worst):.1f} in log2)"


def check_row():
    link = csi_model.Link()
    link.w[2] = (-1, 0x1234)
    link.count = 0xBEEF
    low, high = link.row()
    fields = [
        (low >> 64 & 0xFFFFFFFF, 0xFFFF1234, "w2"),
        (low >> 128 & 0xFFFFFFFF, 8192 << 16, "M00"),
        (high & 0xFFFFFFFF, 8192 << 16, "M11"),
        (high >> 160 & 0xFFFFFFFF, 8192 << 16, "M33"),
        (high >> 192 & 0x1F, 25, "E"),
        (high >> 197 & 0xFFFF, 0xBEEF, "count"),
        (high >> 213, 0, "zero"),
    ]
    for value, expected, name in fields:
        if value != expected:
            raise CheckFailed(f"state row field {name} is {value:#x}, expected {expected:#x}")
    return "fields at their bit positions"


def segment_pilots(generator, length):
    kind = generator.choice(["white", "tone", "paths", "tone", "paths", "zero", "constant", "corners"])
    if generator.random() < 0.5:
        level = generator.uniform(0.3, 1.0)
    else:
        level = 2.0 ** -generator.randint(1, 12)
    if kind == "white":
        return [(generator.uniform(-level, level), generator.uniform(-level, level)) for _ in range(length)]
    if kind == "corners":
        return [(generator.choice([-1.0, 1.0]), generator.choice([-1.0, 1.0])) for _ in range(length)]
    if kind == "zero":
        return [(0.0, 0.0)] * length
    if kind == "constant":
        phase = generator.uniform(0, 2 * math.pi)
        return [(level * math.cos(phase), level * math.sin(phase))] * length
    paths = 1 if kind == "tone" else 2
    components = [(generator.uniform(0.2, 1.0) * level / paths, generator.uniform(-0.2, 0.2),
                   generator.uniform(0, 2 * math.pi)) for _ in range(paths)]
    noise = level * 10 ** (-generator.uniform(15, 60) / 20) / math.sqrt(2)
    pilots = []
    for n in range(length):
        value = sum(complex(math.cos(speed * n + phase), math.sin(speed * n + phase)) * amplitude
                    for amplitude, speed, phase in components)
        pilots.append((value.real + generator.gauss(0, noise), value.imag + generator.gauss(0, noise)))
    return pilots


def quantize(value):
    return (max(-32768, min(32767, round(value[0] * 32768))), max(-32768, min(32767, round(value[1] * 32768))))


def check_random(updates, seed):
    lines = []
    failures = []
    for m in range(3, 8):
        generator = random.Random(seed * 10 + m)
        model = CsiModel()
        model.m = m
        streams = []
        for _ in range(ORDER):
            pilots = []
            while len(pilots) < updates // ORDER:
                pilots += segment_pilots(generator, generator.randint(50, 1000))
            streams.append(pilots[:updates // ORDER])
        largest_spread = 0.0
        exponents = Counter()
        indefinite = 0
        first_failure = None
        for n in range(updates // ORDER):
            for link_index, pilots in enumerate(streams):
                model.update(link_index, quantize(pilots[n]))
                link = model.links[link_index]
                try:
                    eigenvalues = check_state(link)
                except CheckFailed as failure:
                    indefinite += 1
                    first_failure = first_failure or f"link {link_index} update {n}: {failure}"
                    continue
                largest_spread = max(largest_spread, eigenvalues[-1] / eigenvalues[0])
                exponents[link.E] += 1
        events = ", ".join(f"{name} {count}" for name, count in sorted(model.events.items())) or "none"
        lines.append(f"m {m}: {updates} updates, {indefinite} failed, largest eigenvalue spread "
                     f"{largest_spread:.3g}, E {min(exponents)} to {max(exponents)}, events: {events}")
        if indefinite:
            failures.append(f"m {m}: {indefinite} of {updates} updates, first at {first_failure}")
    if failures:
        raise CheckFailed("\n    ".join(failures + lines))
    return lines


class DoubleRls:
    def __init__(self, m):
        self.forget = 1 - 2.0 ** -m
        self.w = numpy.zeros(ORDER, dtype=complex)
        self.P = 256.0 * numpy.eye(ORDER, dtype=complex)
        self.history = [0j] * ORDER

    def update(self, h):
        u = numpy.array(self.history)
        e = h - numpy.vdot(self.w, u)
        p = self.P @ u
        g = self.forget + numpy.vdot(u, p).real
        k = p / g
        self.w = self.w + k * numpy.conj(e)
        self.P = (self.P - numpy.outer(k, p.conj())) / self.forget
        self.P = (self.P + self.P.conj().T) / 2
        self.history = [h] + self.history[:3]
        return numpy.vdot(self.w, numpy.array(self.history))


def channel(name, n, generator):
    if name == "constant":
        return (0.5, 0.5)
    if name == "rotating":
        return (0.6 * math.cos(0.02 * n), 0.6 * math.sin(0.02 * n))
    if name == "full-scale constant":
        return (1.0, -1.0)
    if name == "full-scale rotating":
        return (math.cos(0.013 * n), math.sin(0.013 * n))
    if name == "rotating, 30 dB SNR":
        noise = 0.6 * 10 ** (-30 / 20) / math.sqrt(2)
        return (0.6 * math.cos(0.02 * n) + generator.gauss(0, noise),
                0.6 * math.sin(0.02 * n) + generator.gauss(0, noise))
    value = 0.45 * complex(math.cos(0.031 * n), math.sin(0.031 * n)) \
        + 0.2 * complex(math.cos(1 - 0.017 * n), math.sin(1 - 0.017 * n))
    if name == "two paths":
        noise = 0.5 * 10 ** (-50 / 20) / math.sqrt(2)
        value += complex(generator.gauss(0, noise), generator.gauss(0, noise))
    return (value.real, value.imag)


CHANNELS = ["constant", "rotating", "full-scale constant", "full-scale rotating", "two paths",
            "rotating, 30 dB SNR"]

# Two close Doppler paths with no noise at m = 3 are shown but not held to the margin. The cap on P
# at E = 25 limits the gain along the weakly excited second path, which costs about 30 dB against
# double precision there, while 50 dB of noise already brings both to the same error.
SHOWN = ["two paths, no noise"]


def error_db(error, signal):
    return max(10 * math.log10(max(error, 1e-300) / signal), -200.0)


def compare(m, name, updates):
    generator = random.Random(m)
    model = CsiModel()
    model.m = m
    reference = DoubleRls(m)
    predicted_fixed = predicted_double = None
    error_fixed = error_double = signal = 0.0
    indefinite = 0
    for n in range(updates):
        h = quantize(channel(name, n, generator))
        value = complex(h[0], h[1]) / 32768
        if n >= WARMUP:
            signal += abs(value) ** 2
            error_fixed += abs(predicted_fixed - value) ** 2
            error_double += abs(predicted_double - value) ** 2
        hat = model.update(0, h)[0]
        try:
            check_state(model.links[0])
        except CheckFailed:
            indefinite += 1
        predicted_fixed = complex(hat[0], hat[1]) / 32768
        predicted_double = reference.update(value)
    return error_db(error_fixed, signal), error_db(error_double, signal), indefinite


def check_against_double(updates):
    lines = []
    failures = []
    for m in (3, 7):
        for name in CHANNELS + SHOWN:
            fixed_db, double_db, indefinite = compare(m, name, updates)
            bound_db = max(double_db + MARGIN_DB, FLOOR_DB)
            if indefinite:
                verdict = f"FAIL, P not positive definite after {indefinite} updates"
                failures.append(f"m {m} {name}")
            elif name in SHOWN:
                verdict = "shown only"
            elif fixed_db <= bound_db:
                verdict = "ok"
            else:
                verdict = "FAIL"
                failures.append(f"m {m} {name}")
            lines.append(f"m {m} {name:20s} fixed {fixed_db:7.1f} dB  double {double_db:7.1f} dB  "
                         f"bound {bound_db:6.1f} dB  {verdict}")
    if failures:
        raise CheckFailed("failed channels: "
                          + "; ".join(failures) + "\n    " + "\n    ".join(lines))
    return lines


def check_invalid_update():
    model = CsiModel()
    link = model.links[9]
    link.history = [(16384, 0), (0, 8192), (0, 0), (-4096, 4096)]
    link.count = 4
    link.w = [(1000, -200), (-300, 50), (7, 7), (0, -4096)]
    link.M = [(0, 0)] * len(ENTRIES)
    link.M[ENTRY_INDEX[(0, 0)]] = (-8192, 0)
    link.M[ENTRY_INDEX[(1, 1)]] = (4096, 0)
    link.E = 20
    w_before = list(link.w)
    predictions = model.update(9, (12000, -3000))
    if model.events["invalid"] != 1:
        raise CheckFailed("constructed state did not give q < 0")
    if link.w != w_before:
        raise CheckFailed(f"invalid update changed w: {w_before} to {link.w}")
    reloaded = [(8192, 0) if i == j else (0, 0) for i, j in ENTRIES]
    if link.M != reloaded or link.E != 25:
        raise CheckFailed(f"invalid update did not reload P: M {link.M}, E {link.E}")
    if link.count != 5 or link.history[0] != (12000, -3000):
        raise CheckFailed("invalid update did not advance the count and history")
    x = [(12000, -3000), (-4096, 4096), (0, 0), (0, 8192)]
    expected = model.narrow(model.dot_conjugate(w_before, x), 12, "check")
    if predictions[0] != expected:
        raise CheckFailed(f"prediction after an invalid update is {predictions[0]}, expected {expected}")
    return "q < 0 keeps w, reloads P with 8192 I at E 25, advances count and history"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--updates", type=int, default=10000, help="random updates per m")
    parser.add_argument("--compare", type=int, default=2000, help="updates per channel against double RLS")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.compare <= WARMUP:
        parser.error(f"--compare must exceed the {WARMUP} updates of warm-up")

    checks = [
        ("rounding", check_rounding),
        ("reciprocal", check_reciprocal),
        ("state row", check_row),
        ("invalid update", check_invalid_update),
        ("random pilots", lambda: check_random(arguments.updates, arguments.seed)),
        ("double precision RLS", lambda: check_against_double(arguments.compare)),
    ]
    failed = 0
    for name, check in checks:
        try:
            result = check()
        except CheckFailed as failure:
            failed += 1
            print(f"FAIL {name}: {failure}")
            continue
        if isinstance(result, list):
            print(f"pass {name}")
            for line in result:
                print(f"    {line}")
        else:
            print(f"pass {name}: {result}")
    print(f"{len(checks) - failed} of {len(checks)} checks pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
