#!/usr/bin/env python3
"""Port traces of release 1.0's testbench runs on release 1.0's RTL and on the current RTL."""
import argparse
import json
import shlex
import subprocess
import sys
import tarfile
import io
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
RELEASE = "22adb55fd3c849101991f8c4d3e14518986ea7d2"
TRACE = ROOT / "tests" / "release_compare" / "stream_trace.sv"
SIM_MODELS = ["sim/ICGx1_ASAP7_75t_L.sv", "sim/fakeram7_256x32.sv", "sim/fakeram7_256x256.sv"]
RESTART_FIELD = 4

# compiles and runs a testbench; the make include passes the team's simulator instead
VERILATOR = ("sh -c 'verilator --binary --timing --assert -Wno-fatal -O2 -j 4 --top-module {top} -f {files} "
             "--Mdir obj -o run > /dev/null && obj/run \"$@\"' sh")


def release_tree(folder):
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", RELEASE, "rtl", "sim", "tb", "tests/cases",
                              "design.json"], capture_output=True, check=True).stdout
    with tarfile.open(fileobj=io.BytesIO(archive)) as tar:
        tar.extractall(folder)


def run(simulator, folder, sources, words, trace, cases):
    folder.mkdir(parents=True, exist_ok=True)
    files = folder / "files.f"
    files.write_text("".join(f"{path}\n" for path in sources))
    command = (shlex.split(simulator.format(files=files, top="csi_predictor_tb")) + words
               + [f"+trace={trace}", f"+cases={cases}", "+period_ns=1.111"])
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=1800)
    passed = result.returncode == 0 and "BENCH PASS" in result.stdout
    return passed, result.stdout + result.stderr


def restarts(trace):
    found = 0
    for line in trace:
        fields = line.split()
        in_valid, in_ready, in_type, data = fields[2], fields[3], fields[4], fields[6]
        if in_valid == "1" and in_ready == "1" and in_type == "1" and int(data[:4], 16) == RESTART_FIELD:
            found += 1
    return found


def beats(trace):
    return [line.split()[9:] for line in trace if line.split()[7:9] == ["1", "1"]]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "release_compare")
    parser.add_argument("--simulator", default=VERILATOR,
                        help="command that compiles and runs a testbench, with {files} and {top} in it")
    args = parser.parse_args()
    work = args.work.resolve()
    old = work / "release"
    if not (old / "design.json").exists():
        release_tree(old)
    old_design = json.loads((old / "design.json").read_text())
    new_design = json.loads((ROOT / "design.json").read_text())
    bench = [old / name for name in old_design["bench"]["files"]]
    designs = {"release": [old / name for name in old_design["files"]] + [old / name for name in SIM_MODELS],
               "current": [ROOT / name for name in new_design["files"]] + [ROOT / name for name in SIM_MODELS]}

    failures = 0
    for index, words in enumerate(old_design["bench"]["plusargs"]):
        traces = {}
        for name, rtl in designs.items():
            folder = work / name
            trace = folder / f"trace{index}.txt"
            log = folder / f"run{index}.log"
            passed, output = run(args.simulator, folder, [TRACE, *rtl, *bench], words.split(), trace,
                                 old / "tests" / "cases")
            log.write_text(output)
            if not passed or not trace.exists():
                print(f"FAIL  {words}: release 1.0's bench did not pass on the {name} RTL, see {log}")
                failures += 1
                break
            traces[name] = trace.read_text().splitlines()
        if len(traces) != 2:
            continue
        old_trace, new_trace = traces["release"], traces["current"]
        count = restarts(old_trace)
        if old_trace == new_trace:
            print(f"same  {words}: {len(old_trace)} cycles equal at every port, {len(beats(old_trace))} output beats")
            continue
        first = next((n for n, (a, b) in enumerate(zip(old_trace, new_trace)) if a != b), min(len(old_trace), len(new_trace)))
        if count and beats(old_trace) == beats(new_trace):
            print(f"beats {words}: {count} restart words, so the cycles differ from cycle {first}, "
                  f"and the {len(beats(old_trace))} output beats are equal")
            continue
        print(f"FAIL  {words}: traces differ from cycle {first} with {count} restart words in the stream")
        failures += 1
    if failures:
        print(f"RELEASE COMPARE FAIL: {failures} runs")
        sys.exit(1)
    print("RELEASE COMPARE PASS")


if __name__ == "__main__":
    main()
