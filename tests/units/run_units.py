#!/usr/bin/env python3
"""Unit tests of the arithmetic leaves against the reference model's integer steps."""
import argparse
import random
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))
from csi_model import (DIAGONAL_LOAD, ENTRIES, MAX_EXPONENT, RELOAD_EXPONENT,  # noqa: E402
                       RELOAD_MANTISSA, multiply, multiply_conjugate, reciprocal, rne, saturate)

UNITS = {
    "mac_unit": ["rtl/mac_unit.sv", "rtl/clock_gate.sv", "sim/ICGx1_ASAP7_75t_L.sv"],
    "reciprocal": ["rtl/reciprocal.sv", "rtl/clock_gate.sv", "sim/ICGx1_ASAP7_75t_L.sv"],
    "p_forget": ["rtl/p_forget.sv"],
    "p_renorm": ["rtl/p_renorm.sv", "rtl/clock_gate.sv", "sim/ICGx1_ASAP7_75t_L.sv"],
}
DIAGONAL = [index for index, (i, j) in enumerate(ENTRIES) if i == j]

# compiles and runs a testbench; the make include passes the team's simulator instead
VERILATOR = ("sh -c 'verilator --binary --timing --assert -Wno-fatal -O2 -j 4 --top-module {top} -f {files} "
             "--Mdir obj_{top} -o run > /dev/null && obj_{top}/run \"$@\"' sh")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def word(re, im):
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def write_hex(path, words, digits):
    lines = [f"{len(words):0{digits}x}"] + [f"{value:0{digits}x}" for value in words]
    path.write_text("\n".join(lines) + "\n")


# operands
def part(rng):
    choice = rng.random()
    if choice < 0.1:
        return 32767
    if choice < 0.2:
        return -32768
    if choice < 0.25:
        return rng.choice([0, 1, -1])
    if choice < 0.4:
        return rng.randint(-64, 64)
    return rng.randint(-32768, 32767)


def complex_operand(rng):
    return (part(rng), part(rng))


def shift_amount(rng):
    choice = rng.random()
    if choice < 0.15:
        return 0
    if choice < 0.3:
        return 47
    if choice < 0.5:
        return rng.choice([12, 15, 17])
    return rng.randint(0, 47)


# mac_unit
def mac_vectors(rng, sums):
    stimulus = []
    expected = []
    for _ in range(sums):
        kind = rng.random()
        conj = rng.random() < 0.5
        shift = shift_amount(rng)
        if kind < 0.02:
            # long sums of full-scale products saturate the accumulator
            value = rng.choice([-32768, 32767])
            terms = [((-32768, -32768), (value, value))] * rng.randint(260, 300)
            conj = True
        elif kind < 0.2:
            # exact ties at the narrowing shift
            shift = rng.randint(1, 16)
            scale = -32768 if shift == 16 else 1 << (shift - 1)
            terms = [((scale, 0), (rng.randrange(-255, 256, 2), rng.randrange(-255, 256, 2)))]
            conj = False
        else:
            terms = [(complex_operand(rng), complex_operand(rng)) for _ in range(rng.randint(1, 4))]
        negate = rng.random() < 0.5
        real_only = rng.random() < 0.2
        addend = complex_operand(rng)

        acc = (0, 0)
        for number, (a, b) in enumerate(terms):
            product = multiply_conjugate(a, b) if conj else multiply(a, b)
            if number == 0:
                acc = product
            else:
                acc = (saturate(acc[0] + product[0], 40), saturate(acc[1] + product[1], 40))
        sign = -1 if negate else 1
        result_re = saturate(addend[0] + sign * rne(acc[0], shift), 16)
        result_im = 0 if real_only else saturate(addend[1] + sign * rne(acc[1], shift), 16)
        expected.append((word(result_re, result_im) << 40) | (acc[0] & ((1 << 40) - 1)))

        for number, (a, b) in enumerate(terms):
            first = number == 0
            last = number == len(terms) - 1
            if not first and rng.random() < 0.1:
                # a gap inside a sum, which the accumulator must ride out
                stimulus.append(random_idle(rng))
            beat = (1 << 107) | (first << 106) | (last << 105) | (conj << 104)
            beat |= (negate << 103) | (real_only << 102) | (shift << 96)
            beat |= (word(*a) << 64) | (word(*b) << 32) | word(*addend)
            if not last:
                # the sideband counts only with the last term
                beat = (beat & ~((0xFF << 96) | 0xFFFFFFFF)) | (rng.getrandbits(8) << 96) | rng.getrandbits(32)
            stimulus.append(beat)
        for _ in range(rng.choice([0, 0, 0, 1, 2, 7])):
            stimulus.append(random_idle(rng))
    return stimulus, expected


def random_idle(rng):
    # operands and flags other than valid are free while no term is presented
    return rng.getrandbits(107)


# reciprocal
def reciprocal_vectors(rng, count):
    stimulus = []
    expected = []
    for _ in range(count):
        choice = rng.random()
        if choice < 0.1:
            q = 0
        elif choice < 0.2:
            q = rng.randint(-(1 << 39), -1)
        elif choice < 0.25:
            q = (1 << 39) - 1
        elif choice < 0.3:
            q = -(1 << 39)
        else:
            q = rng.getrandbits(rng.randint(1, 39))
        exponent = rng.randint(0, 31) if rng.random() < 0.2 else rng.randint(0, 25)
        m = rng.randint(3, 7)
        rh, sr = reciprocal(q, exponent, m)
        assert 0 <= rh < 1 << 15 and 0 <= sr < 32, (q, exponent, m)
        expected.append((rh << 6) | (sr << 1) | (q < 0))
        stimulus.append((1 << 48) | ((q & ((1 << 40) - 1)) << 8) | (exponent << 3) | m)
        # starts at least 4 cycles apart, most at exactly 4
        for _ in range(rng.choice([3, 3, 3, 4, 5, 9, 14])):
            stimulus.append(rng.getrandbits(48))
    return stimulus, expected


# p_forget
def forget(x, m):
    if not 3 <= m <= 7:
        return x
    total = sum(x << (18 - j * m) for j in range(18 // m + 1))
    return saturate(rne(total, 18), 16)


def forget_vectors():
    return [forget(signed(x, 16), m) & 0xFFFF for m in range(8) for x in range(1 << 16)]


# p_renorm
def renorm(entries, exponent, invalid):
    entries = [(re, 0 if index in DIAGONAL else im) for index, (re, im) in enumerate(entries)]
    largest = max(max(abs(re), abs(im)) for re, im in entries)
    if largest >= 1 << 14:
        entries = [(rne(re, 1), rne(im, 1)) for re, im in entries]
        exponent = min(exponent + 1, MAX_EXPONENT)
    elif 0 < largest < 1 << 13:
        shift = min(13 - (largest.bit_length() - 1), exponent)
        entries = [(re << shift, im << shift) for re, im in entries]
        exponent -= shift
    for index in DIAGONAL:
        entries[index] = (saturate(entries[index][0] + DIAGONAL_LOAD, 16), 0)
    if invalid or any(entries[index][0] <= 0 for index in DIAGONAL):
        entries = [(RELOAD_MANTISSA if index in DIAGONAL else 0, 0) for index in range(len(entries))]
        exponent = RELOAD_EXPONENT
    return entries, exponent


def renorm_vectors(rng, count):
    stimulus = []
    expected = []
    for _ in range(count):
        choice = rng.random()
        if choice < 0.05:
            entries = [(0, 0)] * 10
        else:
            bits = rng.randint(1, 16)
            entries = [(signed(rng.getrandbits(bits), bits), signed(rng.getrandbits(bits), bits))
                       for _ in range(10)]
            if choice < 0.5:
                # a positive diagonal, as a healthy P has
                entries = [(min(abs(re), 32767) if index in DIAGONAL else re, im) for index, (re, im) in enumerate(entries)]
            if choice < 0.15:
                entries[rng.randrange(10)] = (rng.choice([-32768, 16384, -16384, 8192, -8192, 8191, -8191]), 0)
            if 0.5 < choice < 0.55:
                entries[rng.choice(DIAGONAL)] = (-8, rng.getrandbits(16))
        exponent = rng.choice([0, 1, 2, 5, 24, 25, 25]) if rng.random() < 0.4 else rng.randint(0, 25)
        invalid = rng.random() < 0.1
        packed = sum(word(re, im) << (32 * index) for index, (re, im) in enumerate(entries))
        result, exponent_out = renorm(entries, exponent, invalid)
        expected.append((exponent_out << 320) | sum(word(re, im) << (32 * index)
                                                    for index, (re, im) in enumerate(result)))
        stimulus.append((1 << 326) | (invalid << 325) | (exponent << 320) | packed)
        for _ in range(rng.choice([0, 0, 1, 2, 5])):
            stimulus.append(rng.getrandbits(326))
    return stimulus, expected


def write_vectors(folder, seed):
    rng = random.Random(seed)
    stimulus, expected = mac_vectors(rng, 4000)
    write_hex(folder / "mac_unit.stimulus.hex", stimulus, 27)
    write_hex(folder / "mac_unit.expected.hex", expected, 18)
    stimulus, expected = reciprocal_vectors(rng, 4000)
    write_hex(folder / "reciprocal.stimulus.hex", stimulus, 13)
    write_hex(folder / "reciprocal.expected.hex", expected, 6)
    write_hex(folder / "p_forget.expected.hex", forget_vectors(), 5)
    stimulus, expected = renorm_vectors(rng, 3000)
    write_hex(folder / "p_renorm.stimulus.hex", stimulus, 82)
    write_hex(folder / "p_renorm.expected.hex", expected, 82)


def run_unit(unit, folder, simulator):
    files = folder / f"tb_{unit}.f"
    sources = [ROOT / "tests" / "units" / f"tb_{unit}.sv"] + [ROOT / name for name in UNITS[unit]]
    files.write_text("".join(f"{path}\n" for path in sources))
    command = shlex.split(simulator.format(files=files, top=f"tb_{unit}")) + [f"+vectors={folder}"]
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=900)
    lines = [line for line in result.stdout.splitlines() if line.startswith(f"tb_{unit}")]
    print("\n".join(lines) if lines else f"tb_{unit}: no result, exit {result.returncode}\n{result.stderr}")
    return result.returncode == 0 and f"tb_{unit}: PASS" in result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "units")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", default=VERILATOR,
                        help="command that compiles and runs a testbench, with {files} and {top} in it")
    parser.add_argument("units", nargs="*", default=list(UNITS))
    args = parser.parse_args()

    folder = args.out.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    write_vectors(folder, args.seed)
    missed = [unit for unit in args.units if not run_unit(unit, folder, args.simulator)]
    if missed:
        print("missed: " + " ".join(missed))
        return 1
    print("all units pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
