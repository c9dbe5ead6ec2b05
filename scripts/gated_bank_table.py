#!/usr/bin/env python3

import argparse
import csv
import re
import sys

# bank of each gate, in the order of the specification's table
STAGES = [
    ("renormalization stage 1", "u_state.u_renorm.u_gate_stage1.u_cell",
     ["u_state.u_renorm.parts1", "u_state.u_renorm.magnitude1", "u_state.u_renorm.exponent1", "u_state.u_renorm.invalid1"]),
    ("reciprocal input register", "u_reciprocal.u_gate_input.u_cell",
     ["u_reciprocal.in_q", "u_reciprocal.in_exponent", "u_reciprocal.in_m"]),
    ("reciprocal g1", "u_reciprocal.u_gate_g1.u_cell", ["u_reciprocal.g1", "u_reciprocal.invalid1"]),
    ("reciprocal g2", "u_reciprocal.u_gate_g2.u_cell", ["u_reciprocal.g2", "u_reciprocal.t2", "u_reciprocal.invalid2"]),
]


def read_banks(path):
    banks = {}
    for line in open(path):
        found = re.match(r"^``([^`]+)``\s+(\d+)\s.*\s(\d+\.\d+)\s*$", line)
        if found:
            banks[found.group(1)] = (int(found.group(2)), float(found.group(3)))
    if not banks:
        sys.exit(f"no register bank in {path}")
    return banks


def read_gates(path):
    gates = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            gates[row["instance"]] = (row["cell"], float(row["total_w"]) * 1e3)
    return gates


parser = argparse.ArgumentParser(description="power of the gated register banks before and after, with their gates' own")
parser.add_argument("before", help="power report of the release before, every bank listed")
parser.add_argument("after", help="power report of this layout, every bank listed")
parser.add_argument("instances", help="instances.tsv of this layout's sign-off power check")
args = parser.parse_args()

before = read_banks(args.before)
after = read_banks(args.after)
gates = read_gates(args.instances)

rows = []
totals = [0.0, 0.0, 0.0]
for title, gate, names in STAGES:
    missing = [name for name in names if name not in before or name not in after]
    if missing or gate not in gates:
        sys.exit(f"{title}: {', '.join(missing) or gate} not found")
    bits = sum(after[name][0] for name in names)
    old = sum(before[name][1] for name in names)
    new = sum(after[name][1] for name in names)
    cell, own = gates[gate]
    rows.append([title, str(bits), f"{old:.3f}", f"{new:.3f}", f"{own:.4f} ({cell})"])
    totals = [totals[0] + old, totals[1] + new, totals[2] + own]
rows.append(["all four", "", f"{totals[0]:.3f}", f"{totals[1]:.3f}", f"{totals[2]:.4f}"])

header = ["bank and its stage", "bits", "before (mW)", "after (mW)", "gate's own (mW)"]
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
print(rule)
for row in rows:
    print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
print(rule)
print(f"saving {totals[0] - totals[1] - totals[2]:.3f} mW in the banks less their gates")
