#!/usr/bin/env python3
# The first 256 reciprocal starts of the workload carry q = 0, so a missed load among them replaces
# nothing and goes unseen: the copies miss a later one.
import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# bank: file, gate instance, assertion message
BANKS = {
    "parts1": ("rtl/p_renorm.sv", "u_gate_stage1", "p_renorm: gated first stage read"),
    "in_q": ("rtl/reciprocal.sv", "u_gate_input", "reciprocal: gated input register read"),
    "g1": ("rtl/reciprocal.sv", "u_gate_g1", "reciprocal: gated g1 read"),
    "g2": ("rtl/reciprocal.sv", "u_gate_g2", "reciprocal: gated g2 read"),
}


def miss_one_load(text, gate, miss):
    pattern = re.compile(r"(  clock_gate %s \(\n(?:.*\n)*?    \.enable\s+\()([^)]*)(\),)" % re.escape(gate))
    found = pattern.search(text)
    if not found:
        raise SystemExit(f"no enable of {gate} found")
    enable = found.group(2)
    counter = (
        f"  logic [10:0] {gate}_loads;\n\n"
        f"  always_ff @(posedge clk) begin\n"
        f"    if (!rst_n)\n"
        f"      {gate}_loads <= '0;\n"
        f"    else if (({enable}) && {gate}_loads != '1)\n"
        f"      {gate}_loads <= {gate}_loads + 11'd1;\n"
        f"  end\n\n"
    )
    patched = found.group(1) + f"({enable}) && {gate}_loads != 11'd{miss}" + found.group(3)
    return text[:found.start()] + counter + patched + text[found.end():]


def simulate(simulator, files, work, name, words):
    log = work / f"{name}.log"
    command = simulator.format(files=work / f"{name}.f", top=BENCH["top"]) + " " + words
    (work / f"{name}.f").write_text("\n".join(str(f) for f in files) + "\n")
    with open(log, "w") as out:
        status = subprocess.run(shlex.split(command), cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                stdin=subprocess.DEVNULL, timeout=600).returncode
    return status, log.read_text()


parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--work", default="build/gated_banks")
parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
parser.add_argument("--case", default="+test=workload +seed=1")
parser.add_argument("--miss", type=int, default=300, help="number of the load cycle to drop, from 0")
args = parser.parse_args()

design = json.loads((ROOT / args.design).read_text())
BENCH = design["bench"]
period = design["clocks"][0]["period_ns"]
models = ["sim/ICGx1_ASAP7_75t_L.sv", "sim/fakeram7_256x32.sv", "sim/fakeram7_256x256.sv"]
work = (ROOT / args.work).resolve()
shutil.rmtree(work, ignore_errors=True)
work.mkdir(parents=True)
words = f"{args.case} +period_ns={period}"

failures = 0
status, text = simulate(args.simulator, [ROOT / f for f in design["files"] + models + BENCH["files"]], work, "clean", words)
if status != 0 or "BENCH PASS" not in text:
    print(f"FAIL  clean copy: the case did not pass (status {status}, {work / 'clean.log'})")
    failures += 1
else:
    print("pass  clean copy passes")

for bank, (source, gate, message) in BANKS.items():
    copy = work / bank
    copy.mkdir()
    files = []
    for name in design["files"]:
        target = copy / Path(name).name
        text = (ROOT / name).read_text()
        if name == source:
            text = miss_one_load(text, gate, args.miss)
        target.write_text(text)
        files.append(target)
    status, text = simulate(args.simulator, files + [ROOT / f for f in models + BENCH["files"]], work, bank, words)
    if status != 0 and message in text:
        print(f"pass  {bank}: load {args.miss} missed, the assertion fires ({message})")
    else:
        print(f"FAIL  {bank}: load {args.miss} missed, status {status}, assertion {'seen' if message in text else 'not seen'} ({work / bank}.log)")
        failures += 1

print("GATED BANKS " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
