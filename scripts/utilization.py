#!/usr/bin/env python3
import argparse
import os
import re
import sys

TARGET_LOW = 53.5
TARGET_HIGH = 54.5
ASPECT_LOW = 1.15
ASPECT_HIGH = 1.25

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")


def fail(message):
    print(f"UTILIZATION FAIL: {message}")
    sys.exit(1)


def default_def():
    for name in ("7_final.def", "4_place.def"):
        path = os.path.join("build", "pnr", name)
        if os.path.exists(path):
            return path
    return os.path.join("build", "pnr", "7_final.def")


def default_lefs():
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    names = ["asap7_tech_1x_201209.lef",
             "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef",
             "fakeram7_256x32.lef",
             "fakeram7_256x256.lef"]
    return [os.path.join(lef_dir, name) for name in names]


def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        if not os.path.exists(path):
            fail(f"missing LEF {path}")
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"^\s*SITE\s+(\S+)\s*\n(.*?)^\s*END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                fail(f"macro {match.group(1)} in {path} has no SIZE or CLASS")
            macros[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1).split())
    return macros, sites


def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    if not match:
        return None, []
    return int(match.group(1)), [item.strip() for item in match.group(2).split(";") if item.strip()]


def main():
    parser = argparse.ArgumentParser(description="utilization and outline of a DEF")
    parser.add_argument("def_file", nargs="?", default=default_def())
    parser.add_argument("--lef", action="append", help="LEF file, repeated; the platform's by default")
    parser.add_argument("--portrait", action="store_true",
                        help="judge the die's height over its width against the band, for a portrait outline")
    args = parser.parse_args()

    if not os.path.exists(args.def_file):
        fail(f"missing DEF {args.def_file}")
    macros, sites = read_lefs(args.lef or default_lefs())
    with open(args.def_file) as file:
        text = file.read()

    # outline
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        fail(f"no UNITS or rectangular DIEAREA in {args.def_file}")
    dbu = float(units.group(1))
    die_x0, die_y0, die_x1, die_y1 = (int(value) / dbu for value in die.groups())

    # core box from the rows
    row_pattern = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", re.M)
    rows = row_pattern.findall(text)
    if not rows:
        fail(f"no rows in {args.def_file}")
    core_x0 = core_y0 = float("inf")
    core_x1 = core_y1 = float("-inf")
    for site, x, y, orient, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            fail(f"site {site} not in the LEFs")
        site_width, site_height = sites[site]
        x, y = int(x) / dbu, int(y) / dbu
        step_x = int(step_x or 0) / dbu or site_width
        step_y = int(step_y or 0) / dbu or site_height
        core_x0, core_y0 = min(core_x0, x), min(core_y0, y)
        core_x1 = max(core_x1, x + (int(count_x) - 1) * step_x + site_width)
        core_y1 = max(core_y1, y + (int(count_y) - 1) * step_y + site_height)

    # cell and macro areas
    declared, components = section(text, "COMPONENTS")
    if declared is None:
        fail(f"no COMPONENTS section in {args.def_file}")
    if declared != len(components):
        fail(f"COMPONENTS declares {declared} and lists {len(components)}")
    cell_area = tap_area = macro_area = excluded_area = 0.0
    cell_count = macro_count = 0
    for component in components:
        fields = component.split()
        if len(fields) < 3 or fields[0] != "-":
            fail(f"unparsed component '{component[:80]}'")
        master = fields[2]
        if master not in macros:
            fail(f"master {master} not in the LEFs")
        width, height, kind = macros[master]
        area = width * height
        if kind[0] == "BLOCK":
            macro_area += area
            macro_count += 1
        elif kind[0] == "CORE":
            if PHYSICAL_ONLY.match(master) or kind[1:] == ["SPACER"]:
                excluded_area += area
                continue
            cell_area += area
            cell_count += 1
            if kind[1:] in (["WELLTAP"], ["ENDCAP"]):
                tap_area += area
        else:
            fail(f"master {master} of class {' '.join(kind)} is not counted by the definition")

    die_width, die_height = die_x1 - die_x0, die_y1 - die_y0
    core_width, core_height = core_x1 - core_x0, core_y1 - core_y0
    core_area = core_width * core_height
    utilization = 100.0 * (cell_area + macro_area) / core_area
    aspect = die_height / die_width if args.portrait else die_width / die_height
    shape = "height over width" if args.portrait else "width over height"

    print(f"design {args.def_file}")
    print(f"die {die_width:.3f} x {die_height:.3f} um, aspect {aspect:.3f} ({shape})")
    print(f"core {core_width:.3f} x {core_height:.3f} um, {core_area:.1f} um2")
    print(f"standard cells {cell_count} at {cell_area:.1f} um2 (taps {tap_area:.1f} um2), "
          f"macros {macro_count} at {macro_area:.1f} um2, fill and decap {excluded_area:.1f} um2 not counted")

    misses = []
    if not TARGET_LOW <= utilization <= TARGET_HIGH:
        misses.append(f"utilization outside {TARGET_LOW} to {TARGET_HIGH}%")
    if not ASPECT_LOW <= aspect <= ASPECT_HIGH:
        misses.append(f"aspect ({shape}) outside {ASPECT_LOW} to {ASPECT_HIGH}")
    verdict = "FAIL" if misses else "PASS"
    detail = f" ({', '.join(misses)})" if misses else ""
    print(f"UTILIZATION {verdict}: {utilization:.2f}% (target 54%, band {TARGET_LOW} to {TARGET_HIGH}%), "
          f"aspect {aspect:.3f} {shape} (band {ASPECT_LOW} to {ASPECT_HIGH}){detail}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
