#!/usr/bin/env python3
import argparse
import re
import sys

MODULE = re.compile(r"^module\s+(\S+?)\s*\(.*?^endmodule", re.S | re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def read_modules(path):
    with open(path) as file:
        text = file.read()
    modules = {}
    for match in MODULE.finditer(text):
        body = match.group(0)
        cells = {}
        for instance in INSTANCE.finditer(body):
            kind, name, pins = instance.groups()
            if kind in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            cells[name] = (kind, tuple(sorted(PIN.findall(pins))))
        assigns = sorted(line.strip() for line in body.splitlines() if line.strip().startswith("assign "))
        header = body[:body.index(");") + 2]
        modules[match.group(1)] = {"header": " ".join(header.split()), "cells": cells, "assigns": assigns}
    if not modules:
        raise SystemExit(f"UNIT CELLS FAIL: no module read from {path}")
    return modules


def compare(before, after):
    notes = []
    if before["header"] != after["header"]:
        notes.append("ports differ")
    names = set(before["cells"]) | set(after["cells"])
    added = sum(1 for name in names if name not in before["cells"])
    removed = sum(1 for name in names if name not in after["cells"])
    changed = sum(1 for name in names
                  if name in before["cells"] and name in after["cells"] and before["cells"][name] != after["cells"][name])
    if added or removed or changed:
        notes.append(f"cells added {added}, removed {removed}, changed {changed}")
    if before["assigns"] != after["assigns"]:
        notes.append("assignments differ")
    return notes


def main():
    parser = argparse.ArgumentParser(description="compare the units of two hierarchical netlists cell by cell")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--changed", nargs="+", required=True, help="modules that the change may touch")
    args = parser.parse_args()

    before = read_modules(args.before)
    after = read_modules(args.after)
    failures = 0
    for name in sorted(set(before) | set(after)):
        if name not in before or name not in after:
            print(f"{name:16s} only in {'after' if name not in before else 'before'}")
            failures += name not in args.changed
            continue
        notes = compare(before[name], after[name])
        cells = len(after[name]["cells"])
        if notes:
            print(f"{name:16s} {cells:6d} cells  {'; '.join(notes)}")
            failures += name not in args.changed
        else:
            print(f"{name:16s} {cells:6d} cells  same cells and connections")
    for name in args.changed:
        if name not in before:
            print(f"UNIT CELLS FAIL: {name} is no module of {args.before}")
            return 1
    if failures:
        print(f"UNIT CELLS FAIL: {failures} modules outside {' '.join(args.changed)} changed")
        return 1
    print(f"UNIT CELLS PASS: only {' '.join(args.changed)} may differ, and every other module is the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
