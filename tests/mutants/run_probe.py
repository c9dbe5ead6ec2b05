#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
FRAME = 15
DEPTHS = 5
PATTERNS = 1 << DEPTHS
UNITS = 4


def pattern_name(pattern):
    """occupied depths, depth 4 first"""
    return f"{pattern:0{DEPTHS}b}"


def build(folder):
    design = json.loads((ROOT / "design.json").read_text())
    sources = design["files"] + sorted(str(path.relative_to(ROOT)) for path in (ROOT / "sim").glob("*.sv"))
    sources += design["bench"]["files"] + ["tests/mutants/occupancy_probe.sv"]
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-ZERODLY", "--timescale", "1ns/1ps", "--top-module", "occupancy_probe",
               "-Mdir", str(folder / "obj"), "-o", "probe"] + sources
    log = folder / "build.log"
    with open(log, "w") as file:
        result = subprocess.run(command, cwd=ROOT, stdout=file, stderr=subprocess.STDOUT, timeout=1200)
    if result.returncode != 0:
        raise RuntimeError(f"build failed, see {log}")
    return folder / "obj" / "probe"


def run(binary, plusargs, log):
    """one run: its verdict, cycles per (frame cycle, pattern) and per-unit counts"""
    command = [str(binary)] + plusargs.split() + ["+period_ns=1.111"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        return "time-out", None, None, ["the run passed its 300 s limit"]
    log.write_text(result.stdout + result.stderr)

    problems = []
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    bench_lines = [line for line in lines if not line.startswith("PROBE ")]
    verdict = bench_lines[-1] if bench_lines else "no output"
    pairs = {}
    units = {}
    frame_errors = None
    for line in lines:
        if not line.startswith("PROBE "):
            continue
        fields = line.split()
        try:
            if fields[1] == "frame_cycle" and len(fields) == 3 + PATTERNS:
                cycle = int(fields[2])
                for pattern, count in enumerate(fields[3:]):
                    pairs[(cycle, pattern)] = int(count)
            elif fields[1] == "unit" and len(fields) == 7 and fields[3] == "sums" and fields[5] == "idle_terms":
                units[int(fields[2])] = (int(fields[4]), int(fields[6]))
            elif fields[1] == "frame_errors" and len(fields) == 3:
                frame_errors = int(fields[2])
            else:
                problems.append(f"line not understood: {line}")
        except ValueError:
            problems.append(f"line not understood: {line}")
    if len(pairs) != FRAME * PATTERNS:
        problems.append(f"{len(pairs)} of {FRAME * PATTERNS} frame cycle and pattern counts read")
    if sorted(units) != list(range(UNITS)):
        problems.append(f"counts of units {sorted(units)} read, expected 0 to {UNITS - 1}")
    if frame_errors is None:
        problems.append("frame_errors line missing")
    elif frame_errors:
        problems.append(f"{frame_errors} cycles with no single frame cycle or an unknown depth valid")
    return verdict, pairs, units, problems


def main():
    parser = argparse.ArgumentParser(description="patterns of occupied depths and idle terms inside sums, from the testbench's runs")
    parser.add_argument("folder", nargs="?", default=str(ROOT / "build" / "probe"))
    parser.add_argument("--plusargs", action="append",
                        help="run these plusargs instead of the twelve runs of design.json (repeatable)")
    args = parser.parse_args()

    folder = Path(args.folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    runs = args.plusargs or json.loads((ROOT / "design.json").read_text())["bench"]["plusargs"]

    try:
        binary = build(folder)
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL: {error}")
        return 1

    failures = []
    total = {(cycle, pattern): 0 for cycle in range(FRAME) for pattern in range(PATTERNS)}
    idle_terms = [0] * UNITS
    for index, plusargs in enumerate(runs):
        verdict, pairs, units, problems = run(binary, plusargs, folder / f"run{index}.log")
        if verdict != "BENCH PASS":
            problems.append(f"verdict '{verdict}'")
        reached = patterns = 0
        if pairs is not None and len(pairs) == len(total):
            reached = sum(1 for count in pairs.values() if count)
            patterns = sum(1 for pattern in range(PATTERNS) if any(pairs[(cycle, pattern)] for cycle in range(FRAME)))
            for key, count in pairs.items():
                total[key] += count
        if units is not None:
            for unit, (_, idle) in units.items():
                if 0 <= unit < UNITS:
                    idle_terms[unit] += idle
        print(f"{plusargs:40s} {verdict:12s} pairs {reached:3d}  patterns {patterns:2d}"
              f"  idle terms {sum(idle for _, idle in units.values()) if units else '-'}")
        for problem in problems:
            print(f"  {problem}")
            failures.append(f"{plusargs}: {problem}")

    # depth 0 is loaded by the issue at the end of frame cycle 0, so frame cycle 0 never shows it occupied
    reachable = [(cycle, pattern) for cycle in range(FRAME) for pattern in range(PATTERNS)
                 if not (cycle == 0 and pattern & 1)]
    missing = [key for key in reachable if not total[key]]
    unexpected = [key for key in total if key not in reachable and total[key]]
    print(f"pairs of frame cycle and occupied depths reached: {len(reachable) - len(missing)} of {len(reachable)} reachable"
          f" ({FRAME * PATTERNS} in all)")
    alone = [cycle for cycle in range(FRAME) if any(total[(cycle, pattern)] for pattern in range(PATTERNS) if pattern & 7 == 4)]
    print(f"frame cycles with depth 2 occupied and depths 0 and 1 empty: {len(alone)} of {FRAME}")
    print("idle terms inside a sum, by unit: " + ", ".join(f"{unit}: {count}" for unit, count in enumerate(idle_terms)))
    for cycle, pattern in missing:
        failures.append(f"frame cycle {cycle} with depths {pattern_name(pattern)} never reached")
    for cycle, pattern in unexpected:
        failures.append(f"frame cycle {cycle} with depths {pattern_name(pattern)} reached, which the issue rule excludes")
    for unit, count in enumerate(idle_terms):
        if count:
            failures.append(f"unit {unit} added {count} idle terms inside a sum")

    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if len(failures) > 40:
        print(f"FAIL: {len(failures) - 40} more")
    print("PROBE FAIL" if failures else "PROBE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
