#!/usr/bin/env python3
import argparse
import fnmatch
import re
import subprocess
import sys

SETTINGS = ["design", "result_dir", "tech_lef", "cell_lefs", "macro_lefs", "target_utilization",
            "utilization_tolerance", "growth_allowance", "core_margin", "macro_halo",
            "min_signal_layer", "max_signal_layer", "clock_port", "reset_port", "west_ports", "east_ports", "south_ports",
            "scan_chains", "scan_balance_pct", "scan_in_port", "scan_out_port"]


# settings that a configuration may leave out, with the product's value
OPTIONAL = {"macro_orientations": "R0 MY"}
DEF_ORIENTATIONS = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}


def read_settings(path):
    script = "source %s\n" % path + "".join('puts "%s=[set %s]"\n' % (name, name) for name in SETTINGS)
    script += "".join('puts "%s=[expr {[info exists %s] ? [set %s] : {%s}}]"\n' % (name, name, name, default)
                      for name, default in OPTIONAL.items())
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    values = dict(line.split("=", 1) for line in output.splitlines() if "=" in line)
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise SystemExit("settings lack " + ", ".join(missing))
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                sizes[name] = [0.0, 0.0, ""]
            elif name and words[:1] == ["SIZE"]:
                sizes[name][0:2] = [float(words[1]), float(words[3])]
            elif name and words[:1] == ["CLASS"]:
                sizes[name][2] = " ".join(words[1:]).rstrip(" ;")
    return sizes


def statements(text, section):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        raise SystemExit("DEF has no %s section" % section)
    return [" ".join(item.split()) for item in match.group(1).split(";") if item.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="hold the placed layout to the floorplan and scan targets")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--def", dest="def_file")
    args = parser.parse_args()
    settings = read_settings(args.settings)
    def_file = args.def_file or settings["result_dir"] + "/4_place.def"
    faults = []

    # layers
    layers = ["M%d" % index for index in range(1, 10)]
    if settings["min_signal_layer"] != "M2" or settings["max_signal_layer"] != "M7":
        faults.append("signal layers %s to %s, not M2 to M7" % (settings["min_signal_layer"], settings["max_signal_layer"]))

    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    margin = float(settings["core_margin"])
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    sizes = read_lef_sizes([settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split())

    # components
    cells = {}
    macros = {}
    cell_area = 0.0
    macro_area = 0.0
    for item in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if not match:
            faults.append("component not placed or not read: " + item[:80])
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            faults.append("no LEF size for " + master)
            continue
        width, height, kind = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
        if kind.startswith("BLOCK"):
            macros[unescape(name)] = (box, orient)
            macro_area += width * height
        else:
            cells[unescape(name)] = (box, master)
            if not (kind.startswith("CORE SPACER") or master.startswith(("FILLER", "DECAP"))):
                cell_area += width * height

    # utilization
    # the placed layout sits below the target by the growth that the routed one will add
    utilization = 100.0 * (cell_area + macro_area) / core_area
    target = float(settings["target_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    low = target / (1.0 + float(settings["growth_allowance"])) - tolerance
    if not low <= utilization <= target + tolerance:
        faults.append("utilization %.2f%% outside %.2f%% to %.2f%%" % (utilization, low, target + tolerance))

    # macros
    halo = float(settings["macro_halo"])
    epsilon = 1e-6
    allowed = settings["macro_orientations"].split()
    for name, (box, orient) in macros.items():
        if orient not in [DEF_ORIENTATIONS.get(allowed_one) for allowed_one in allowed]:
            faults.append("macro %s in orientation %s, not %s" % (name, orient, " or ".join(allowed)))
        if box[0] < core[0] - epsilon or box[1] < core[1] - epsilon or box[2] > core[2] + epsilon or box[3] > core[3] + epsilon:
            faults.append("macro %s lies outside the core" % name)
        for other, (other_box, _) in macros.items():
            if other < name and box[0] < other_box[2] - epsilon and other_box[0] < box[2] - epsilon \
                    and box[1] < other_box[3] - epsilon and other_box[1] < box[3] - epsilon:
                faults.append("macros %s and %s overlap" % (name, other))
    keep_outs = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box, _ in macros.values()]
    intruders = [name for name, (box, _) in cells.items()
                 if any(box[0] < keep[2] - epsilon and keep[0] < box[2] - epsilon and
                        box[1] < keep[3] - epsilon and keep[1] < box[3] - epsilon for keep in keep_outs)]
    if intruders:
        faults.append("%d cells inside a macro halo, such as %s" % (len(intruders), intruders[0]))

    # pins
    sides = {"west": [settings["clock_port"], settings["reset_port"]] + settings["west_ports"].split(),
             "east": settings["east_ports"].split(),
             "south": settings["south_ports"].split()}
    pin_count = 0
    for item in statements(text, "PINS"):
        name = unescape(item.split()[1])
        if re.search(r"\+ USE (POWER|GROUND)", item) or re.search(r"\+ SPECIAL", item):
            continue
        pin_count += 1
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        if not layer or not place:
            faults.append("pin %s has no layer or place" % name)
            continue
        if not layers.index("M2") <= layers.index(layer.group(1)) <= layers.index("M7"):
            faults.append("pin %s on %s" % (name, layer.group(1)))
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distance, key=distance.get)
        wanted = [edge for edge, patterns in sides.items() if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not wanted:
            faults.append("pin %s belongs to no edge" % name)
        elif side not in wanted:
            faults.append("pin %s on the %s edge, not the %s" % (name, side, wanted[0]))
    if pin_count == 0:
        faults.append("no signal pins read")

    # scan chains
    # each chain is followed from its input port through SI and QN, and through buffers that repair put in
    drivers = {}
    loads = {}
    ports = {}
    for item in statements(text, "NETS"):
        net = unescape(item.split()[1])
        for component, pin in re.findall(r"\( (\S+) (\S+) \)", item):
            component = unescape(component)
            if component == "PIN":
                ports[unescape(pin)] = net
            else:
                loads.setdefault(net, []).append((component, pin))
                drivers.setdefault((component, pin), net)
    lengths = []
    for chain in range(int(settings["scan_chains"])):
        net = ports.get("%s[%d]" % (settings["scan_in_port"], chain))
        end = ports.get("%s[%d]" % (settings["scan_out_port"], chain))
        length = 0
        seen = set()
        while net is not None and net != end and net not in seen:
            seen.add(net)
            # the next scan input or the chain's port, searched through buffers and inverters, since a
            # flop's output may also drive functional loads through buffers of their own
            following = None
            frontier = [net]
            reached = set(frontier)
            while frontier and following is None:
                branch = frontier.pop(0)
                if branch == end and branch != net:
                    following = end
                    break
                for component, pin in loads.get(branch, []):
                    master = cells.get(component, (None, ""))[1]
                    if pin == "SI":
                        length += 1
                        following = drivers.get((component, "QN"))
                        break
                    if pin == "A" and master.startswith(("BUF", "INV", "HB")):
                        output = drivers.get((component, "Y"))
                        if output is not None and output not in reached:
                            reached.add(output)
                            frontier.append(output)
                if following is None and end in reached:
                    following = end
            net = following
        if net is None or net != end:
            faults.append("chain %d does not reach %s[%d]" % (chain, settings["scan_out_port"], chain))
        lengths.append(length)
    if lengths and max(lengths) > 0:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        if spread > float(settings["scan_balance_pct"]):
            faults.append("chain lengths %s differ by %.2f%%" % (lengths, spread))
    else:
        faults.append("no scan flops found")

    print("utilization %.2f%%, %d macros, %d pins, chains %s" % (utilization, len(macros), pin_count, lengths))
    for fault in faults:
        print("FAIL " + fault)
    print("floorplan check: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
