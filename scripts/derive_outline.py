#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from pathlib import Path

SITE_WIDTH = 54
ROW_HEIGHT = 270
CLOCK_PORT = "core_clk"
RESET_PORT = "core_rst_n"
MACRO_MASTERS = ("fakeram7_256x32", "fakeram7_256x256")
RELEASE_1_4_TAPS = 87.8
RELEASE_1_4_CORE = (182.844, 155.520)
# the height moves in 2.16 um steps, which alone moves the aspect by up to 0.8%
ASPECT_TOLERANCE = 0.02
# a portrait outline: the die's height over its width
PORTRAIT_RANGE = (1.15, 1.25)
# macro corners: the M4 track pitch across the pins, and the M4 access and site grids along them
MACRO_Y_GRID = 48
MACRO_X_GRID = 108

NUMBER = r"(-?\d+(?:\.\d{1,3})?)"
BOX = re.compile(rf"set (outline_die|outline_core) \{{{NUMBER} {NUMBER} {NUMBER} {NUMBER}\}}$")
MACRO = re.compile(rf"  \{{(\S+) (\S+) {NUMBER} {NUMBER} (R0|MY|MX|R180)\}}$")
PIN = re.compile(rf"  \{{(\S+) (M\d+) {NUMBER} {NUMBER} {NUMBER} {NUMBER} (FIXED|PLACED)\}}$")
TRACKS = re.compile(rf"make_tracks (\S+) -x_offset {NUMBER} -x_pitch {NUMBER} -y_offset {NUMBER} -y_pitch {NUMBER}$")


def fail(message):
    print(f"DERIVE OUTLINE FAIL: {message}")
    sys.exit(1)


def nm(text):
    whole, _, fraction = text.partition(".")
    value = abs(int(whole)) * 1000 + int(fraction.ljust(3, "0") or 0)
    return -value if text.startswith("-") else value


def um(value):
    return f"{value / 1000:.3f}"


def read_text(path, what):
    if not os.path.isfile(path):
        fail(f"missing {what} {path}")
    return Path(path).read_text()


def read_outline(path):
    outline = {"macros": [], "pins": []}
    section = None
    for number, line in enumerate(read_text(path, "outline").splitlines(), 1):
        if section and line == "}":
            section = None
        elif section == "macros" and MACRO.match(line):
            name, master, x, y, orient = MACRO.match(line).groups()
            outline["macros"].append({"name": name, "master": master, "x": nm(x), "y": nm(y), "orient": orient})
        elif section == "pins" and PIN.match(line):
            name, layer, x, y, width, height, status = PIN.match(line).groups()
            outline["pins"].append({"name": name, "layer": layer, "x": nm(x), "y": nm(y),
                                    "width": nm(width), "height": nm(height), "status": status})
        elif section is None and BOX.match(line):
            key, *values = BOX.match(line).groups()
            outline[key.split("_")[1]] = [nm(value) for value in values]
        elif section is None and line in ("set outline_macros {", "set outline_pins {"):
            section = line.split("_")[1].split()[0]
        elif section is None and (line.startswith("#") or not line.strip()):
            continue
        else:
            fail(f"unparsed line {number} of {path}: {line}")
    if section:
        fail(f"{path} ends inside outline_{section}")
    for key in ("die", "core", "macros", "pins"):
        if not outline.get(key):
            fail(f"{path} has no outline_{key}")
    names = [item["name"] for item in outline["pins"] + outline["macros"]]
    if len(set(names)) != len(names):
        fail(f"{path} names a pin or macro twice")
    return outline


def read_macro_size(path, master):
    text = read_text(path, "LEF")
    match = re.search(rf"^MACRO {re.escape(master)}\s*$(.*?)^END {re.escape(master)}\s*$", text, re.M | re.S)
    size = match and re.search(rf"^\s*SIZE {NUMBER} BY {NUMBER} ;", match.group(1), re.M)
    if not size:
        fail(f"no SIZE of macro {master} in {path}")
    return nm(size.group(1)), nm(size.group(2))


def read_tracks(path):
    tracks = {}
    for line in read_text(path, "track file").splitlines():
        if not line.strip():
            continue
        match = TRACKS.match(line.strip())
        if not match:
            fail(f"unparsed track line in {path}: {line}")
        layer, *values = match.groups()
        # M2 has several offsets, one per track in the row; the pins use none of them
        tracks.setdefault(layer, []).append([nm(value) for value in values])
    return tracks


def edge_of(pin, die):
    left, bottom, right, top = die
    if pin["x"] - pin["width"] // 2 == left:
        return "west"
    if pin["x"] + pin["width"] // 2 == right:
        return "east"
    if pin["y"] - pin["height"] // 2 == bottom:
        return "south"
    if pin["y"] + pin["height"] // 2 == top:
        return "north"
    fail(f"pin {pin['name']} touches no edge of the die")


def along(edge):
    return "y" if edge in ("west", "east") else "x"


def track_grid(tracks, pin, edge):
    grids = tracks.get(pin["layer"], [])
    if len(grids) != 1:
        fail(f"layer {pin['layer']} of pin {pin['name']} has {len(grids)} track lines, not one")
    x_offset, x_pitch, y_offset, y_pitch = grids[0]
    return (y_offset, y_pitch) if along(edge) == "y" else (x_offset, x_pitch)


def on_grid(value, grid):
    return (value - grid[0]) % grid[1] == 0


def macro_box(macro, sizes):
    width, height = sizes[macro["master"]]
    return macro["x"], macro["y"], macro["x"] + width, macro["y"] + height


def span(core, edge):
    return (core[1], core[3]) if along(edge) == "y" else (core[0], core[2])


def edges(outline, tracks):
    grouped = {}
    for pin in outline["pins"]:
        edge = edge_of(pin, outline["die"])
        grid = track_grid(tracks, pin, edge)
        if not on_grid(pin[along(edge)], grid):
            fail(f"pin {pin['name']} at {um(pin[along(edge)])} is off the {pin['layer']} track grid")
        grouped.setdefault(edge, []).append(pin)
    for edge, pins in grouped.items():
        pins.sort(key=lambda p: p[along(edge)])
        places = [p[along(edge)] for p in pins]
        if len(set(places)) != len(places):
            fail(f"two pins share a place on the {edge} edge")
    return grouped


def closest_pins(grouped):
    # an outline of another shape scales its edges unlike today's, so no pins may come closer than today's
    # closest pair on any edge
    return min(smallest_gap(pins, edge) for edge, pins in grouped.items())


def smallest_gap(pins, edge):
    places = [p[along(edge)] for p in pins]
    return min(b - a for a, b in zip(places, places[1:])) if len(places) > 1 else 0


def derive_core(present, cell_area, macro_area, tap_density, target, portrait=None, margin=0):
    left, bottom, right, top = present["core"]
    aspect = (right - left) / (top - bottom)
    share = target / 100 - tap_density
    if share <= 0:
        fail(f"taps alone take {100 * tap_density:.2f}% of the core, above the target {target}%")
    area = (cell_area + macro_area) / share
    if portrait is None:
        height = math.sqrt(area / aspect) * 1000
        width = height * aspect
    else:
        # the die's height over its width is given: height + 2 m = r (width + 2 m) with width x height = area
        m = 2 * margin / 1000
        a, b = portrait, m * (portrait - 1)
        width = (-b + math.sqrt(b * b + 4 * a * area)) / (2 * a) * 1000
        height = area / (width / 1000) * 1e6 / 1000

    # grid sizes
    # The height is a whole number of 8-row groups (2.16 um, also 45 M4 pitches), so that the macros keep
    # their places on the pin grid below the north edge; the width then sets the utilization.
    group = 8 * ROW_HEIGHT
    groups = min((math.floor(height / group), math.ceil(height / group)), key=lambda n: abs(n * group - height))
    rows = 8 * groups
    candidates = []
    for sites in (math.floor(area * 1e6 / (rows * ROW_HEIGHT) / SITE_WIDTH),
                  math.ceil(area * 1e6 / (rows * ROW_HEIGHT) / SITE_WIDTH)):
        grid_area = sites * SITE_WIDTH * rows * ROW_HEIGHT / 1e6
        utilization = 100 * ((cell_area + macro_area) / grid_area + tap_density)
        candidates.append((abs(utilization - target), sites))
    _, sites = min(candidates)
    return area, width, height, sites, rows


def derive(present, sizes, tracks, core, margin, arrangement=None, centres=None, pitches=None, floor=None):
    top, new_right, new_top = present["core"][3], core[2], core[3]
    die = [0, 0, new_right + margin, new_top + margin]
    outline = {"die": die, "core": list(core), "macros": [], "pins": []}

    # macros below the north edge, or as an arrangement places them
    if arrangement is not None:
        outline["macros"] = [dict(macro) for macro in arrangement]
    else:
        for macro in present["macros"]:
            outline["macros"].append(dict(macro, y=new_top - (top - macro["y"])))

    # pins along each edge
    report = []
    for edge, pins in edges(present, tracks).items():
        axis = along(edge)
        low, high = span(present["core"], edge)
        new_low, new_high = span(core, edge)
        scale = (new_high - new_low) / (high - low)
        gap = smallest_gap(pins, edge)
        if floor is not None:
            gap = floor
        previous = None
        drift = 0
        # On an edge with a centre, the movable pins keep their spacing (or take a pitch) and the group is
        # centred on the given place; the grid step keeps every pin on its tracks.
        movable = [pin for pin in pins if pin["name"] not in (CLOCK_PORT, RESET_PORT)]
        wanted = {}
        if movable and (edge in (centres or {}) or edge in (pitches or {})):
            grid = track_grid(tracks, movable[0], edge)
            if any(track_grid(tracks, pin, edge) != grid for pin in movable):
                fail(f"the pins of the {edge} edge lie on more than one track grid")
            if edge in (pitches or {}):
                step = pitches[edge]
                if step % grid[1] or step < gap:
                    fail(f"pitch {um(step)} on the {edge} edge is off the track pitch or below the gap {um(gap)}")
                offsets = [index * step for index in range(len(movable))]
            else:
                offsets = [pin[axis] - movable[0][axis] for pin in movable]
            centre = (centres or {}).get(edge, (movable[0][axis] + movable[-1][axis]) // 2)
            first = centre - offsets[-1] // 2
            first = grid[0] + round((first - grid[0]) / grid[1]) * grid[1]
            wanted = {pin["name"]: first + offset for pin, offset in zip(movable, offsets)}
        for pin in pins:
            grid = track_grid(tracks, pin, edge)
            moved = dict(pin)
            if pin["name"] in (CLOCK_PORT, RESET_PORT):
                place = pin[axis]
                if previous is not None and place - previous < gap:
                    fail(f"pin {pin['name']} must stay at {um(place)} but the pin below it reaches {um(previous)}")
            elif pin["name"] in wanted:
                place = wanted[pin["name"]]
                if previous is not None and place < previous + gap:
                    fail(f"pin {pin['name']} at {um(place)} comes closer than {um(gap)} to the pin below it")
            else:
                scaled = new_low + (pin[axis] - low) * scale
                place = grid[0] + round((scaled - grid[0]) / grid[1]) * grid[1]
                # the smallest gap lies between two tracks, so a pushed pin stays on the grid
                if previous is not None and place < previous + gap:
                    place = previous + gap
                drift = max(drift, abs(place - scaled))
            half = (pin["height"] if axis == "y" else pin["width"]) // 2
            if place - half < new_low or place + half > new_high:
                fail(f"pin {pin['name']} at {um(place)} leaves the core span {um(new_low)} to {um(new_high)} "
                     f"on the {edge} edge")
            moved[axis] = place
            if edge == "east":
                moved["x"] = die[2] - pin["width"] // 2
            elif edge == "north":
                moved["y"] = die[3] - pin["height"] // 2
            outline["pins"].append(moved)
            previous = place
        if wanted:
            places = sorted(wanted.values())
            report.append(f"{edge} pins: {len(pins)}, {len(wanted)} from {um(places[0])} to {um(places[-1])} "
                          f"centred on {um((places[0] + places[-1]) // 2)}"
                          + (f" at a pitch of {um(pitches[edge])}" if edge in (pitches or {}) else
                             ", the present spacing kept"))
        else:
            report.append(f"{edge} pins: {len(pins)}, scaled by {scale:.4f}, at least {um(gap)} apart, "
                          f"at most {um(round(drift))} um from the scaled place after snapping and pushing")
    outline["pins"].sort(key=lambda pin: pin["name"])
    return outline, report


def write_outline(outline, path, header):
    lines = [header,
             f"set outline_die {{{' '.join(um(v) for v in outline['die'])}}}",
             f"set outline_core {{{' '.join(um(v) for v in outline['core'])}}}",
             "# instance, master, lower-left corner, orientation",
             "set outline_macros {"]
    for macro in outline["macros"]:
        lines.append(f"  {{{macro['name']} {macro['master']} {um(macro['x'])} {um(macro['y'])} {macro['orient']}}}")
    lines += ["}", "# port, layer, centre, width, height, status", "set outline_pins {"]
    for pin in outline["pins"]:
        lines.append(f"  {{{pin['name']} {pin['layer']} {um(pin['x'])} {um(pin['y'])} {um(pin['width'])} "
                     f"{um(pin['height'])} {pin['status']}}}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def read_arrangement(path):
    macros = []
    section = None
    for number, line in enumerate(read_text(path, "arrangement").splitlines(), 1):
        if section and line == "}":
            section = None
        elif section and MACRO.match(line):
            name, master, x, y, orient = MACRO.match(line).groups()
            macros.append({"name": name, "master": master, "x": nm(x), "y": nm(y), "orient": orient})
        elif section is None and line == "set outline_macros {":
            section = "macros"
        elif section is None and (line.startswith("#") or not line.strip()):
            continue
        else:
            fail(f"unparsed line {number} of {path}: {line}")
    if section or not macros:
        fail(f"{path} holds no complete outline_macros list")
    return macros


def check_arrangement(present, outline, sizes, reshaped=False, moved=()):
    # every macro inside the core, on the M4 pin grid and the M4 access grid, none overlapping another,
    # and the macros that the present outline holds too at their place below the north edge
    problems = []
    core = outline["core"]
    old_core = present["core"]
    old_macros = {m["name"]: m for m in present["macros"]}
    boxes = []
    for macro in outline["macros"]:
        if macro["master"] not in sizes:
            problems.append(f"macro {macro['name']} is of an unknown master {macro['master']}")
            continue
        x0, y0, x1, y1 = macro_box(macro, sizes)
        if x0 < core[0] or y0 < core[1] or x1 > core[2] or y1 > core[3]:
            problems.append(f"macro {macro['name']} at {um(x0)} {um(y0)} to {um(x1)} {um(y1)} leaves the core")
        # a macro flipped about the x axis has its pins 24 nm off the grid of one that isn't
        flipped = MACRO_Y_GRID // 2 if macro["orient"] in ("MX", "R180") else 0
        if (macro["y"] + flipped) % MACRO_Y_GRID or macro["x"] % MACRO_X_GRID:
            problems.append(f"macro {macro['name']} at {um(macro['x'])} {um(macro['y'])} is off the grid of "
                            f"{um(MACRO_X_GRID)} by {um(MACRO_Y_GRID)} um")
        for name, box in boxes:
            if x0 < box[2] and box[0] < x1 and y0 < box[3] and box[1] < y1:
                problems.append(f"macros {name} and {macro['name']} overlap")
        boxes.append((macro["name"], (x0, y0, x1, y1)))
        old = None if reshaped or macro["name"] in moved else old_macros.get(macro["name"])
        if old and ((old["master"], old["x"], old["orient"]) != (macro["master"], macro["x"], macro["orient"])
                    or core[3] - macro["y"] != old_core[3] - old["y"]):
            problems.append(f"macro {macro['name']} left its place below the north edge")
    return problems


def check(present, outline, sizes, tracks, margin, arrangement=None, portrait=None, moved=()):
    problems = []
    die, core = outline["die"], outline["core"]
    old_die, old_core = present["die"], present["core"]

    # die, core and grid
    if die[:2] != [0, 0] or core != [margin, margin, die[2] - margin, die[3] - margin]:
        problems.append(f"core {' '.join(um(v) for v in core)} is not the die less {um(margin)} on each side")
    if (core[2] - core[0]) % SITE_WIDTH or (core[3] - core[1]) % ROW_HEIGHT or core[0] % SITE_WIDTH \
            or core[1] % ROW_HEIGHT:
        problems.append("core is off the site and row grid")
    if portrait is None:
        old_aspect = old_die[2] / old_die[3]
        if abs(die[2] / die[3] / old_aspect - 1) > ASPECT_TOLERANCE:
            problems.append(f"die aspect {die[2] / die[3]:.4f} strays from {old_aspect:.4f}")
    elif not PORTRAIT_RANGE[0] <= die[3] / die[2] <= PORTRAIT_RANGE[1]:
        problems.append(f"die height over width {die[3] / die[2]:.4f} lies outside "
                        f"{PORTRAIT_RANGE[0]} to {PORTRAIT_RANGE[1]}")
    elif abs(die[3] / die[2] / portrait - 1) > ASPECT_TOLERANCE:
        problems.append(f"die height over width {die[3] / die[2]:.4f} strays from {portrait}")

    # macros
    new_macros = {m["name"]: m for m in outline["macros"]}
    expected = arrangement if arrangement is not None else present["macros"]
    if sorted(new_macros) != sorted(m["name"] for m in expected):
        problems.append("the macros differ from the " + ("arrangement's" if arrangement is not None else
                                                          "present outline's"))
    if arrangement is not None:
        problems += check_arrangement(present, outline, sizes, portrait is not None, moved)
    shrink = (old_core[2] - old_core[0]) - (core[2] - core[0])
    # in an outline of another shape the arrangement alone places the macros
    for old in present["macros"] if portrait is None else []:
        new = new_macros.get(old["name"])
        if not new or old["name"] in moved:
            continue
        if (new["master"], new["x"], new["orient"]) != (old["master"], old["x"], old["orient"]):
            problems.append(f"macro {old['name']} changed master, x or orientation")
        if core[3] - new["y"] != old_core[3] - old["y"]:
            problems.append(f"macro {old['name']} is {um(core[3] - new['y'])} below the north edge, "
                            f"not {um(old_core[3] - old['y'])}")
        x0, y0, x1, y1 = macro_box(new, sizes)
        if x0 < core[0] or y0 < core[1] or x1 > core[2] or y1 > core[3]:
            problems.append(f"macro {old['name']} at {um(x0)} {um(y0)} to {um(x1)} {um(y1)} leaves the core")
        if core[2] - x1 < old_core[2] - macro_box(old, sizes)[2] - shrink:
            problems.append(f"macro {old['name']} lies {um(core[2] - x1)} from the east edge")

    # pins
    old_edges = edges(present, tracks)
    new_edges = edges(outline, tracks)
    for edge, old_pins in old_edges.items():
        new_pins = new_edges.get(edge, [])
        old_order = [p["name"] for p in old_pins]
        new_order = [p["name"] for p in new_pins]
        if new_order != old_order:
            first = next((i for i, pair in enumerate(zip(old_order, new_order)) if pair[0] != pair[1]),
                         min(len(old_order), len(new_order)))
            problems.append(f"pin order on the {edge} edge differs from place {first + 1} on: "
                            f"{' '.join(new_order[first:first + 3])} where the present outline has "
                            f"{' '.join(old_order[first:first + 3])}")
            continue
        gap = smallest_gap(new_pins, edge)
        least = smallest_gap(old_pins, edge) if portrait is None else closest_pins(old_edges)
        if gap < least:
            problems.append(f"pins on the {edge} edge come {um(gap)} apart, closer than today's {um(least)}")
        low, high = span(core, edge)
        for old, new in zip(old_pins, new_pins):
            if any(old[key] != new[key] for key in ("layer", "width", "height", "status")):
                problems.append(f"pin {old['name']} changed layer, size or status")
            place = new[along(edge)]
            half = (new["height"] if along(edge) == "y" else new["width"]) // 2
            if place - half < low or place + half > high:
                problems.append(f"pin {old['name']} at {um(place)} leaves the core span")
            if old["name"] in (CLOCK_PORT, RESET_PORT) and (old["x"], old["y"]) != (new["x"], new["y"]):
                problems.append(f"pin {old['name']} moved")
    if sorted(new_edges) != sorted(old_edges):
        problems.append(f"pins stand on edges {' '.join(sorted(new_edges))}, "
                        f"not {' '.join(sorted(old_edges))}")
    return problems


def main():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    parser = argparse.ArgumentParser(description="a smaller outline of the block from release 1.0's, "
                                                 "sized for a target utilization")
    parser.add_argument("outline", help="the present outline (flow/outline.tcl)")
    parser.add_argument("--cell-area", type=float, help="standard-cell area expected on the final layout, "
                                                        "without taps, um2")
    parser.add_argument("--utilization", type=float, default=54.0, help="target, percent")
    parser.add_argument("--tap-density", type=float,
                        default=RELEASE_1_4_TAPS / (RELEASE_1_4_CORE[0] * RELEASE_1_4_CORE[1]),
                        help="tap area over core area; release 1.4's by default")
    parser.add_argument("--platform", default=platform, help="ASAP7 platform folder")
    parser.add_argument("--out", help="new outline file")
    parser.add_argument("--source", default="release 1.0's outline", help="words naming the present outline")
    parser.add_argument("--macros", metavar="ARRANGEMENT", help="place the macros as this file's outline_macros "
                                                                   "list does, in place of the present ones")
    parser.add_argument("--move", action="append", default=[], metavar="MACRO",
                        help="a macro that the arrangement moves from its present place on purpose; the others "
                             "must keep theirs")
    parser.add_argument("--check", metavar="OUTLINE", help="only check an outline file against the present one")
    parser.add_argument("--portrait", type=float, metavar="RATIO",
                        help="another shape: the die's height over its width, within "
                             f"{PORTRAIT_RANGE[0]} to {PORTRAIT_RANGE[1]}; the arrangement then places every macro")
    parser.add_argument("--centre", action="append", default=[], metavar="EDGE=UM",
                        help="centre the edge's pins, clock and reset aside, on this place along it, keeping "
                             "their present spacing")
    parser.add_argument("--pitch", action="append", default=[], metavar="EDGE=UM",
                        help="set the edge's pins, clock and reset aside, this far apart")
    args = parser.parse_args()
    if args.portrait is not None and not PORTRAIT_RANGE[0] <= args.portrait <= PORTRAIT_RANGE[1]:
        parser.error(f"--portrait {args.portrait} lies outside {PORTRAIT_RANGE[0]} to {PORTRAIT_RANGE[1]}")
    if args.portrait is not None and not args.macros:
        parser.error("--portrait needs --macros, the arrangement of the new shape")
    if args.move and not args.macros:
        parser.error("--move needs --macros, the arrangement that moves the macro")

    def edge_places(items, option):
        places = {}
        for item in items:
            edge, _, value = item.partition("=")
            if edge not in ("west", "east", "south", "north") or not re.fullmatch(NUMBER, value):
                parser.error(f"{option} {item} is not EDGE=UM")
            places[edge] = nm(value)
        return places
    centres = edge_places(args.centre, "--centre")
    pitches = edge_places(args.pitch, "--pitch")
    if not args.check and (args.cell_area is None or not args.out):
        parser.error("--cell-area and --out are needed unless --check is given")

    present = read_outline(args.outline)
    sizes = {master: read_macro_size(os.path.join(args.platform, "lef", f"{master}.lef"), master)
             for master in MACRO_MASTERS}
    tracks = read_tracks(os.path.join(args.platform, "openRoad", "make_tracks.tcl"))
    for macro in present["macros"]:
        if macro["master"] not in sizes:
            fail(f"macro {macro['name']} is of an unknown master {macro['master']}")

    die, core = present["die"], present["core"]
    margins = {core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]}
    if die[:2] != [0, 0] or len(margins) != 1:
        fail(f"the present core is not centred in a die at the origin: die {die}, core {core}")
    margin = margins.pop()
    if margin % SITE_WIDTH or margin % ROW_HEIGHT or (core[2] - core[0]) % SITE_WIDTH \
            or (core[3] - core[1]) % ROW_HEIGHT:
        fail("the present core is off the site and row grid")
    problems = check(present, present, sizes, tracks, margin)
    if problems:
        fail(f"the present outline fails its own check: {problems[0]}")
    arrangement = read_arrangement(args.macros) if args.macros else None
    unknown = [name for name in args.move if name not in [macro["name"] for macro in arrangement or []]]
    if unknown:
        fail(f"--move names {' '.join(unknown)}, which {args.macros} does not place")
    macros = arrangement if arrangement is not None else present["macros"]

    if args.check:
        problems = check(present, read_outline(args.check), sizes, tracks, margin, arrangement, args.portrait, args.move)
        for problem in problems:
            print(f"  {problem}")
        print(f"OUTLINE CHECK {'FAIL' if problems else 'PASS'}: {args.check} against {args.outline}, "
              f"{len(problems)} problems")
        sys.exit(1 if problems else 0)

    # areas
    macro_area = sum(math.prod(sizes[macro["master"]]) for macro in macros) / 1e6
    old_width, old_height = core[2] - core[0], core[3] - core[1]
    area, width, height, sites, rows = derive_core(present, args.cell_area, macro_area, args.tap_density,
                                                   args.utilization, args.portrait, margin)
    new_core = [margin, margin, margin + sites * SITE_WIDTH, margin + rows * ROW_HEIGHT]
    grid_area = sites * SITE_WIDTH * rows * ROW_HEIGHT / 1e6
    taps = args.tap_density * grid_area
    utilization = 100 * (args.cell_area + taps + macro_area) / grid_area
    floor = closest_pins(edges(present, tracks)) if args.portrait is not None else None
    outline, report = derive(present, sizes, tracks, new_core, margin, arrangement, centres, pitches, floor)

    # report
    counts = {master: sum(1 for macro in macros if macro["master"] == master) for master in MACRO_MASTERS}
    old_die_area = die[2] * die[3] / 1e6
    new_die_area = outline["die"][2] * outline["die"][3] / 1e6
    print(f"areas: standard cells {args.cell_area:.1f} um2, macros {macro_area:.1f} um2 "
          f"({', '.join(f'{count} {master}' for master, count in counts.items())}), "
          f"taps {100 * args.tap_density:.3f}% of the core")
    shape = (f"for a die {args.portrait} times as tall as wide" if args.portrait is not None else
             f"at the present core's aspect {old_width / old_height:.4f}")
    print(f"core for {args.utilization:.1f}%: {area:.1f} um2, {width / 1000:.3f} x {height / 1000:.3f} um {shape}")
    print(f"core on the grid: {um(sites * SITE_WIDTH)} x {um(rows * ROW_HEIGHT)} um ({sites} sites, {rows} rows), "
          f"{grid_area:.1f} um2 with {taps:.1f} um2 of taps, against {um(old_width)} x {um(old_height)} um")
    print(f"utilization expected: {utilization:.2f}% = ({args.cell_area:.1f} + {taps:.1f} + {macro_area:.1f}) "
          f"/ {grid_area:.1f}")
    print(f"die: {um(outline['die'][2])} x {um(outline['die'][3])} um, aspect "
          f"{outline['die'][2] / outline['die'][3]:.4f} (height over width {outline['die'][3] / outline['die'][2]:.4f}) "
          f"against {die[2] / die[3]:.4f}, {new_die_area:.1f} um2 against the present "
          f"{old_die_area:.1f} um2 ({100 * (new_die_area / old_die_area - 1):+.1f}%)")
    if arrangement is not None:
        print(f"macros: {len(outline['macros'])} placed as {args.macros} places them")
    else:
        print(f"macros: {len(outline['macros'])} moved down {um(core[3] - new_core[3])} um, x and orientation kept")
    for line in report:
        print(line)

    problems = check(present, outline, sizes, tracks, margin, arrangement, args.portrait, args.move)
    for problem in problems:
        print(f"  {problem}")
    if problems:
        fail(f"the derived outline fails its check with {len(problems)} problems, nothing written")

    header = (f"# generated by scripts/derive_outline.py from {args.source} for {args.utilization:.1f}% "
              f"utilization with {args.cell_area:,.0f} um2 of standard cells expected (taps aside)"
              + (f" and the macros of {args.macros}" if args.macros else "")
              + (f", the die {args.portrait} times as tall as wide" if args.portrait is not None else "")
              + "".join(f", the {edge} pins centred on {um(value)}" for edge, value in sorted(centres.items()))
              + "".join(f", the {edge} pins {um(value)} apart" for edge, value in sorted(pitches.items()))
              + "; do not edit")
    write_outline(outline, args.out, header)

    # the file as written, read back
    problems = check(present, read_outline(args.out), sizes, tracks, margin, arrangement, args.portrait, args.move)
    for problem in problems:
        print(f"  {problem}")
    if problems:
        fail(f"{args.out} fails its check with {len(problems)} problems")
    print(f"wrote {args.out}: {len(outline['macros'])} macros, {len(outline['pins'])} pins, "
          f"pin order kept on every edge")


if __name__ == "__main__":
    main()
