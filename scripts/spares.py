#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

PREFIX = "spare_"
# each cluster's cells besides its tie, as flow/settings.tcl places them
MIX = {"SDFHx1": 1, "NAND2x1": 4, "NOR2x1": 1, "INVx1": 2, "AOI21x1": 1, "OAI21x1": 1, "XNOR2x1": 1, "BUFx2": 1}
TIE = "TIELOx1"
OUTPUT = {"SDFHx1": "QN", "NAND2x1": "Y", "NOR2x1": "Y", "INVx1": "Y", "AOI21x1": "Y", "OAI21x1": "Y", "XNOR2x1": "Y", "BUFx2": "Y"}
# the distance that the specification's floorplan section states, Manhattan, from a register's
# origin to the centre of its nearest cluster
DISTANCE_LIMIT_UM = 30.0
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")


def fail(message):
    print(f"SPARES FAIL: {message}")
    sys.exit(1)


def base(master):
    return master.split("_ASAP7_75t_")[0]


def read_def(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    with open(path) as file:
        text = file.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not units or not components or not nets:
        fail(f"{path} lacks units, components or nets")
    scale = float(units.group(1))
    places = {}
    for item in components.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item, re.S)
        if match:
            name, master, x, y = match.groups()
            places[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale)
    connections = {}
    for item in nets.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        net = match.group(1).replace("\\", "")
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0]):
            connections[(inst.replace("\\", ""), pin)] = net
    return places, connections


def main():
    parser = argparse.ArgumentParser(description="spare cell clusters: contents, ties, cells in use and distance from every register")
    parser.add_argument("def_file", nargs="?", default=os.path.join("build", "pnr", "9_power.def"))
    parser.add_argument("--limit", type=float, default=DISTANCE_LIMIT_UM)
    args = parser.parse_args()
    places, connections = read_def(args.def_file)

    # clusters
    clusters = {}
    for name, (master, x, y) in places.items():
        match = re.match(rf"^{PREFIX}(\d+)_", name)
        if match:
            clusters.setdefault(int(match.group(1)), []).append((name, master, x, y))
    if not clusters:
        fail(f"no cell named {PREFIX}* in {args.def_file}")
    centres = []
    used = []
    free = 0
    for index, members in sorted(clusters.items()):
        counts = {}
        for _, master, _, _ in members:
            counts[base(master)] = counts.get(base(master), 0) + 1
        wanted = dict(MIX, **{TIE: 1})
        if counts != wanted:
            fail(f"cluster {index} holds {counts}, not {wanted}")
        tie = [name for name, master, _, _ in members if base(master) == TIE][0]
        tie_net = connections.get((tie, "L"))
        if tie_net is None:
            fail(f"tie {tie} drives no net")
        for name, master, _, _ in members:
            if name == tie:
                continue
            pins = {pin: connections[(inst, pin)] for (inst, pin) in connections if inst == name}
            # a free cell has every pin on its tie and its output open; a cell in use drives a net
            # of its own from its output
            if all(net == tie_net for net in pins.values()):
                free += 1
                continue
            output = OUTPUT.get(base(master))
            if output not in pins or pins[output] == tie_net:
                fail(f"{name} has inputs off its tie's net {tie_net} but drives no net: {pins}")
            used.append(f"{name} ({base(master)}: " + ", ".join(f"{pin} {net}" for pin, net in sorted(pins.items())) + ")")
        centres.append((sum(m[2] for m in members) / len(members), sum(m[3] for m in members) / len(members)))

    # every register of the logic to its nearest cluster
    registers = [(x, y) for name, (master, x, y) in places.items() if FLOP.match(master) and not name.startswith(PREFIX)]
    if not registers:
        fail("no register found")
    distances = [min(abs(x - cx) + abs(y - cy) for cx, cy in centres) for x, y in registers]
    worst = max(distances)
    mean = sum(distances) / len(distances)
    summary = (f"{len(clusters)} clusters, {len(registers)} registers, nearest cluster at most {worst:.1f} um "
               f"(mean {mean:.1f} um, limit {args.limit:.1f} um, Manhattan)")
    if worst > args.limit:
        far = sum(1 for d in distances if d > args.limit)
        fail(f"{far} registers lie farther than the limit ({summary})")
    for line in used:
        print(f"in use: {line}")
    print(f"SPARES PASS: {summary}; {len(used)} spare cells in use, {free} free")


if __name__ == "__main__":
    main()
