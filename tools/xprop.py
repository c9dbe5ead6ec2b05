#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

SIMULATOR = os.environ.get("SIM", "poppy")
SIM_MODELS = ["sim/ICGx1_ASAP7_75t_L.sv", "sim/fakeram7_256x32.sv", "sim/fakeram7_256x256.sv"]
TESTBENCH = "scripts/xprop_tb.sv"
TIME_LIMIT_S = 600


def fail(message):
    print(f"XPROP FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="four-state simulation of the RTL from an unknown start")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/owncheck/xprop")
    parser.add_argument("--seed", default="1")
    args = parser.parse_args()

    if not os.path.exists(args.design):
        fail(f"missing {args.design}")
    with open(args.design) as file:
        design = json.load(file)
    sources = design["files"] + SIM_MODELS + [TESTBENCH]
    missing = [path for path in sources if not os.path.exists(path)]
    if missing:
        fail(f"missing source {', '.join(missing)}")
    os.makedirs(args.work, exist_ok=True)
    log_path = os.path.join(args.work, "xprop.log")
    includes = [f"-I{path}" for path in design.get("inc", [])]

    # poppy runs in four states, and every register starts at x
    command = [SIMULATOR, "sim", "--top", "xprop_tb", "--seed", args.seed, "--threads", "1",
               *includes, *sources]
    try:
        ran = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT_S, stdin=subprocess.DEVNULL)
    except FileNotFoundError:
        fail(f"simulator {SIMULATOR} not found")
    except subprocess.TimeoutExpired:
        fail(f"no result within {TIME_LIMIT_S} s")
    output = ran.stdout + ran.stderr
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n" + output)

    for line in output.splitlines():
        if line.startswith("XPROP unknown"):
            print(line)
    errors = [line for line in output.splitlines() if re.match(r"^(ERROR|FATAL|Error|Fatal)\b", line)]
    done = re.search(r"^XPROP DONE unknown=(\d+) accepted=(\d+) delivered=(\d+) cycles=(\d+)$", output, re.M)
    if not done:
        print(output.strip()[-2000:])
        fail(f"simulation ended without its summary (exit {ran.returncode}), see {log_path}")
    unknown, accepted, delivered, cycles = (int(value) for value in done.groups())
    summary = f"{cycles} cycles, {accepted} beats in, {delivered} beats out"
    if unknown:
        fail(f"in_ready or out_valid unknown in {unknown} cycles after the first reset edge ({summary})")
    if errors or ran.returncode != 0:
        for line in errors[:5]:
            print(line)
        fail(f"{len(errors)} errors in the run (exit {ran.returncode}), see {log_path} ({summary})")
    if accepted == 0:
        fail(f"no beat was taken, so the run shows nothing after the init sweep ({summary})")
    print(f"XPROP PASS: in_ready and out_valid known in every cycle after the first reset edge ({summary})")


if __name__ == "__main__":
    main()
