#!/usr/bin/env python3
"""Fan-in cones of named registers, compared cell for cell between two netlists of one layout.

A metal-only fix leaves every cell in place; this shows that the logic in front of the given
registers is also the same, so that a proof made on the earlier netlist carries over."""
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "L", "H", "GCLK"}
STOP = re.compile(r"^(SDF|DFF|ICG|fakeram|DLL)")


def fail(message):
    print(f"CONES FAIL: {message}")
    sys.exit(1)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    cells = {}
    driver = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                driver[net] = name.lstrip("\\")
    if not cells:
        fail(f"no cells in {path}")
    return cells, driver


def cone(cells, driver, register):
    if register not in cells:
        return None
    master, pins = cells[register]
    if "D" not in pins:
        fail(f"{register} has no D pin")
    seen = {}
    stack = [pins["D"]]
    while stack:
        net = stack.pop()
        name = driver.get(net)
        if name is None or name in seen:
            continue
        master, pins = cells[name]
        seen[name] = (master, tuple(sorted(pins.items())))
        if STOP.match(master):
            continue
        stack.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
    return (cells[register][0], pins_of(cells[register][1])), seen


def pins_of(pins):
    return tuple(sorted(pins.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("points", help="file with one register name a line, or 'undecided registers NAME' lines")
    args = parser.parse_args()
    names = []
    try:
        lines = open(args.points).read().splitlines()
    except OSError as error:
        fail(f"can't read {args.points}: {error}")
    for line in lines:
        words = line.split()
        if not words:
            continue
        name = words[-1]
        names.append(name)
    if not names:
        print(f"CONES PASS: {args.points} names no register, so there is nothing to compare")
        return
    start = read_netlist(args.start)
    final = read_netlist(args.final)
    cells = 0
    for name in names:
        # the netlists name a register by its RTL name and a suffix of the mapped cell
        matches = [cell for cell in final[0] if cell == name or cell.startswith(name + "$")]
        if len(matches) != 1:
            fail(f"{name}: {len(matches)} registers of that name in {args.final}")
        register = matches[0]
        before = cone(*start, register)
        after = cone(*final, register)
        if before is None:
            fail(f"{register} is not in {args.start}")
        if before != after:
            changed = sorted(set(before[1].items()) ^ set(after[1].items()))
            fail(f"the cone of {register} differs, first at {changed[0][0] if changed else 'the register itself'}")
        cells += len(after[1])
    print(f"CONES PASS: {len(names)} registers, {cells} cells in their fan-in cones, the same cells and "
          f"connections in {args.final} as in {args.start}")


if __name__ == "__main__":
    main()
