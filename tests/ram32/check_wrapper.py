#!/usr/bin/env python3
"""Reads and writes of the ram32 state memory wrapper against the product's, cycle by cycle."""
import argparse
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
PRODUCT = ROOT / "rtl" / "sram_256x256.sv"
BENCH = ROOT / "tests" / "ram32" / "tb_ram32_wrapper.sv"
MODELS = ["rtl/clock_gate.sv", "sim/ICGx1_ASAP7_75t_L.sv", "sim/fakeram7_256x32.sv", "sim/fakeram7_256x256.sv"]
WORDS = 256
LIMIT = 65535


def stimulus(rng, cycles):
    """(enable, write, address, data) each cycle: every address written and read back, then a random mix"""
    accesses = []
    for address in range(WORDS):
        data = rng.getrandbits(256)
        accesses.append((1, 1, address, data))
        accesses.append((1, 0, address, rng.getrandbits(256)))

    address = 0
    for _ in range(cycles):
        # a quarter of the accesses reuse the last address, so reads meet the write just before them
        if rng.random() >= 0.25:
            address = rng.randrange(WORDS)
        choice = rng.random()
        if choice < 0.4:
            accesses.append((1, 0, address, rng.getrandbits(256)))
        elif choice < 0.75:
            accesses.append((1, 1, address, rng.getrandbits(256)))
        else:
            accesses.append((0, rng.getrandbits(1), rng.randrange(WORDS), rng.getrandbits(256)))
    return accesses


def known_cycles(accesses):
    """cycles after which the product's read_data holds a written word"""
    written = set()
    holding = False
    count = 0
    for enable, write, address, _ in accesses:
        if enable:
            # the macro returns the word as it was before a write to it
            holding = address in written
            if write:
                written.add(address)
        count += holding
    return count


def write_stimulus(path, accesses):
    lines = [f"{len(accesses):067x}"]
    lines += [f"{(enable << 265) | (write << 264) | (address << 256) | data:067x}"
              for enable, write, address, data in accesses]
    path.write_text("\n".join(lines) + "\n")


def renamed_product(target):
    text, count = re.subn(r"\bmodule\s+sram_256x256\b", "module sram_256x256_product", PRODUCT.read_text())
    if count != 1:
        raise RuntimeError(f"module sram_256x256 found {count} times in {PRODUCT}")
    target.write_text(text)


def check(args):
    if not args.simulator:
        return ["no simulator given (--simulator)"]
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    wrapper = args.wrapper.resolve()
    if not wrapper.is_file():
        return [f"no wrapper at {wrapper}"]

    accesses = stimulus(random.Random(args.seed), args.cycles)
    if len(accesses) > LIMIT:
        return [f"{len(accesses)} cycles, the bench holds at most {LIMIT}"]
    write_stimulus(work / "stimulus.hex", accesses)
    renamed_product(work / "sram_256x256_product.sv")
    sources = [BENCH, work / "sram_256x256_product.sv", wrapper] + [ROOT / name for name in MODELS]
    files = work / "files.f"
    files.write_text("".join(f"{path}\n" for path in sources))

    command = shlex.split(args.simulator.format(files=files, top="tb_ram32_wrapper")) + [f"+vectors={work}"]
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=300)
    except FileNotFoundError as error:
        return [f"the simulator did not start: {error}"]
    except subprocess.TimeoutExpired:
        return ["the simulation passed its 300 s limit"]
    (work / "run.log").write_text(result.stdout + result.stderr)

    for line in result.stdout.splitlines():
        if line.startswith("tb_ram32_wrapper: cycle"):
            print(line)
    problems = []
    if result.returncode != 0:
        problems.append(f"the simulator exited with {result.returncode} (see {work / 'run.log'})")
    summary = re.findall(r"^tb_ram32_wrapper: compared (\d+) known (\d+) mismatches (\d+)$", result.stdout, re.M)
    if len(summary) != 1:
        problems.append(f"no result line from the bench (see {work / 'run.log'})")
        return problems

    compared, known, mismatches = (int(value) for value in summary[0])
    expected_known = known_cycles(accesses)
    writes = sum(1 for enable, write, _, _ in accesses if enable and write)
    reads = sum(1 for enable, write, _, _ in accesses if enable and not write)
    print(f"{compared} cycles compared ({writes} writes, {reads} reads, {len(accesses) - writes - reads} idle), "
          f"{known} with a written word on read_data, {mismatches} mismatches")
    if compared != len(accesses):
        problems.append(f"{compared} of {len(accesses)} cycles compared")
    if known != expected_known:
        # a two-state simulator reads the unwritten words as known values
        problems.append(f"the product's read_data held a written word after {known} cycles, expected {expected_known}"
                        f"{', so the simulator is not four-state' if known == compared else ''}")
    if mismatches:
        problems.append(f"read_data differs in {mismatches} cycles")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--simulator",
                        help="four-state command that compiles and runs a testbench, with {files} and {top} in it")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "ram32_wrapper")
    parser.add_argument("--wrapper", type=Path, default=ROOT / "rtl" / "sram_256x256_ram32.sv",
                        help="file that defines the ram32 module sram_256x256")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=20000, help="cycles of the random mix")
    args = parser.parse_args()

    try:
        problems = check(args)
    except (OSError, RuntimeError) as error:
        problems = [str(error)]
    for problem in problems:
        print(f"FAIL  {problem}")
    print("RAM32 WRAPPER FAIL" if problems else "RAM32 WRAPPER PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
