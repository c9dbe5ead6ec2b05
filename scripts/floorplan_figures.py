#!/usr/bin/env python3
"""Figures that weigh a floorplan on a placed or routed layout: where each unit's cells lie, how far the history
banks' pins are from the decoder, where each long edge's pin group stands against the unit that takes it, and the
Manhattan distance from the clock port to the farthest clock sink (register or macro clock pin)."""
import argparse
import os
import re
import statistics
import sys

UNITS = ("u_decoder", "u_sequencer", "u_history", "u_mac_array", "u_state", "u_reciprocal", "u_output")
# the unit that takes each long edge's ports
EDGE_UNITS = {"in_": "u_decoder", "out_": "u_output"}
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
CLOCK_PORT = "core_clk"
MACRO_CLOCK_PIN = "clk"


def fail(message):
    print(f"FLOORPLAN FIGURES FAIL: {message}")
    sys.exit(1)


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        if not os.path.exists(path):
            fail(f"missing LEF {path}")
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            clock = re.search(rf"^\s*PIN {MACRO_CLOCK_PIN}\s*$.*?RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)",
                              body, re.M | re.S)
            pins = [tuple(float(v) for v in rect) for rect in
                    re.findall(r"^\s*PIN (?:rd_out|wd_in|addr_in|w_mask_in|we_in|ce_in)\S*\s*$.*?RECT\s+([\d.]+)\s+"
                               r"([\d.]+)\s+([\d.]+)\s+([\d.]+)", body, re.M | re.S)]
            macros[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))) if size else None,
                                      "clock": tuple(float(v) for v in clock.groups()) if clock else None,
                                      "pins": pins}
    return macros


def place_point(x0, y0, orient, size, px, py):
    width, height = size
    if orient in ("FN", "S"):
        px = width - px
    if orient in ("FS", "S"):
        py = height - py
    return x0 + px, y0 + py


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append",
                        default=[os.path.join(platform, f"{name}.lef") for name in ("fakeram7_256x32", "fakeram7_256x256")])
    args = parser.parse_args()
    if not os.path.exists(args.def_file):
        fail(f"missing DEF {args.def_file}")
    macros = read_lef_macros(args.lef)
    text = open(args.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail("no UNITS in the DEF")
    dbu = float(units.group(1))

    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    pins_section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not components or not pins_section:
        fail("no COMPONENTS or PINS section")
    places = {unit: [] for unit in UNITS}
    sinks = []
    macro_places = []
    count = 0
    for item in components.group(2).split(";"):
        item = " ".join(item.split())
        if not item.startswith("- "):
            continue
        count += 1
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if not match:
            fail(f"component not placed or not read: {item[:80]}")
        name, master, x, y, orient = match.groups()
        name = name.replace("\\", "")
        x, y = int(x) / dbu, int(y) / dbu
        unit = name.split(".")[0]
        if master in macros:
            macro_places.append((name, master, x, y, orient))
            lef = macros[master]
            if not lef["size"] or not lef["clock"]:
                fail(f"no size or clock pin for macro {master}")
            cx = (lef["clock"][0] + lef["clock"][2]) / 2
            cy = (lef["clock"][1] + lef["clock"][3]) / 2
            sinks.append((name, place_point(x, y, orient, lef["size"], cx, cy)))
            continue
        if unit in places:
            places[unit].append((x, y))
        if FLOP.match(master) and not name.startswith("spare_"):
            sinks.append((name, (x, y)))
    if count != int(components.group(1)):
        fail(f"COMPONENTS declares {components.group(1)} and {count} were read")

    ports = {}
    for item in pins_section.group(2).split(";"):
        item = " ".join(item.split())
        if not item.startswith("- "):
            continue
        match = re.match(r"- (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        if match:
            ports[match.group(1).replace("\\", "")] = (int(match.group(2)) / dbu, int(match.group(3)) / dbu)
    if CLOCK_PORT not in ports:
        fail(f"no placed {CLOCK_PORT} pin")

    print(f"design {args.def_file}")
    centres = {}
    for unit in UNITS:
        if not places[unit]:
            fail(f"no cells of {unit}")
        xs = sorted(p[0] for p in places[unit])
        ys = sorted(p[1] for p in places[unit])
        centres[unit] = (statistics.mean(xs), statistics.mean(ys))
        tenth, ninth = len(xs) // 10, len(xs) * 9 // 10
        print(f"unit {unit}: {len(xs)} cells, centre {centres[unit][0]:.1f} {centres[unit][1]:.1f} um, "
              f"middle 80% x {xs[tenth]:.1f} to {xs[ninth]:.1f}, y {ys[tenth]:.1f} to {ys[ninth]:.1f}")

    # history banks: the middle of each bank's signal pins against the decoder's centre
    decoder = centres["u_decoder"]
    distances = []
    for name, master, x, y, orient in macro_places:
        if not name.startswith("u_history"):
            continue
        lef = macros[master]
        pins = [place_point(x, y, orient, lef["size"], (r[0] + r[2]) / 2, (r[1] + r[3]) / 2) for r in lef["pins"]]
        if not pins:
            fail(f"no signal pins read for {master}")
        px, py = statistics.mean(p[0] for p in pins), statistics.mean(p[1] for p in pins)
        distances.append(abs(px - decoder[0]) + abs(py - decoder[1]))
        print(f"history bank {name}: pins' middle {px:.1f} {py:.1f} um, {distances[-1]:.1f} um from the decoder")
    if not distances:
        fail("no history banks")
    print(f"history banks to the decoder: mean {statistics.mean(distances):.1f} um, farthest {max(distances):.1f} um")

    # each long edge's pins against the unit that takes them
    for prefix, unit in EDGE_UNITS.items():
        ys = [place[1] for port, place in ports.items() if port.startswith(prefix)]
        if not ys:
            fail(f"no {prefix}* pins")
        middle = (min(ys) + max(ys)) / 2
        print(f"pins {prefix}*: {len(ys)} from {min(ys):.3f} to {max(ys):.3f} um, middle {middle:.3f}; "
              f"{unit} centre y {centres[unit][1]:.1f} um ({middle - centres[unit][1]:+.1f})")

    # the farthest clock sink
    cx, cy = ports[CLOCK_PORT]
    far_name, (fx, fy) = max(sinks, key=lambda sink: abs(sink[1][0] - cx) + abs(sink[1][1] - cy))
    print(f"clock sinks: {len(sinks)}; farthest from {CLOCK_PORT} ({cx:.3f} {cy:.3f}): {far_name} at "
          f"{fx:.1f} {fy:.1f} um, {abs(fx - cx) + abs(fy - cy):.1f} um Manhattan")
    print("FLOORPLAN FIGURES PASS")


if __name__ == "__main__":
    main()
