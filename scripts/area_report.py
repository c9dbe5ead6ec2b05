#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram7_256x32.lef", "fakeram7_256x256.lef"]
CLOCK_PREFIXES = ["clkbuf_macro", "clkbuf", "clkload"]
REPAIR_PREFIXES = ["rebuffer", "split", "input", "output", "load_slew", "wire", "max_cap", "max_length"]
THRESHOLDS = [("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")]
END_KINDS = ["scan-in", "data", "macro pin", "scan enable", "other"]


def fail(message):
    print(f"AREA REPORT FAIL: {message}")
    sys.exit(1)


def read_lef(path, masters):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    macro = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"name": words[1], "size": None, "class": "", "pins": {}}
                masters[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
                macro = None
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL"}
                macro["pins"][words[1]] = pin
            elif words[0] == "END" and pin is not None and len(words) > 1:
                pin = None
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))


def statements(lines, end_marker):
    text = []
    for line in lines:
        if line.startswith(end_marker):
            if "".join(text).strip():
                fail(f"statement not closed before {end_marker}: {' '.join(text)[:80]}")
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(part.strip() for part in text)
            text = []
    fail(f"no {end_marker}")


def net_pins(statement):
    # only the pin list: stop at the first '+' outside parentheses, so routing points never count
    pins = []
    tokens = statement.split()
    inside = None
    for token in tokens[2:]:
        if inside is None:
            if token == "(":
                inside = []
            elif token in ("+", ";"):
                break
            else:
                fail(f"unparsed pin list of net {tokens[1]}")
        elif token == ")":
            if len(inside) < 2:
                fail(f"unparsed pin in net {tokens[1]}")
            pins.append((inside[0], inside[1]))
            inside = None
        else:
            inside.append(token)
    return pins


def read_def(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    components = []
    ports = {}
    nets = []
    declared = {}
    component_line = re.compile(r"^-\s+(\S+)\s+(\S+)(\s+\+.*)?\s*;$")
    with open(path) as lines:
        for line in lines:
            section = line.split()[0] if line.strip() else ""
            if section in ("COMPONENTS", "PINS", "NETS"):
                declared[section] = int(line.split()[1])
            if section == "COMPONENTS":
                for statement in statements(lines, "END COMPONENTS"):
                    match = component_line.match(statement)
                    if not match:
                        fail(f"unparsed component line: {statement[:100]}")
                    components.append((match.group(1), match.group(2)))
            elif section == "PINS":
                for statement in statements(lines, "END PINS"):
                    words = statement.split()
                    if words[0] != "-":
                        fail(f"unparsed pin line: {statement[:100]}")
                    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
                    ports[words[1]] = direction
            elif section == "NETS":
                for statement in statements(lines, "END NETS"):
                    words = statement.split(None, 2)
                    if words[0] != "-":
                        fail(f"unparsed net line: {statement[:100]}")
                    nets.append((words[1], net_pins(statement)))
    if "COMPONENTS" not in declared:
        fail(f"no COMPONENTS section in {path}")
    if "NETS" not in declared:
        fail(f"no NETS section in {path}")
    if len(components) != declared["COMPONENTS"]:
        fail(f"{len(components)} components read, {declared['COMPONENTS']} declared")
    if len(nets) != declared["NETS"]:
        fail(f"{len(nets)} nets read, {declared['NETS']} declared")
    return components, ports, nets


def first_part(name):
    match = re.match(r"^((?:[^.\\]|\\.)*)\.", name)
    return match.group(1) if match else ""


def is_sequential(master):
    return not master["name"].startswith("ICG") and \
        any(pin["use"] == "CLOCK" for pin in master["pins"].values())


def cell_kind(name, master):
    master_name = master["name"]
    if master["class"] == "BLOCK":
        return ("macro", master_name.split("_ASAP7")[0])
    if master_name.startswith("TAPCELL"):
        return ("tap", "taps")
    if name.startswith("spare_"):
        return ("spare", "spare cells")
    if master_name.startswith("ICG"):
        return ("clock gate", "clock gates")
    if is_sequential(master):
        return ("flop", "flop, " + master_name.split("_ASAP7")[0])
    for prefix in CLOCK_PREFIXES:
        if name.startswith(prefix):
            return ("clock buffer", f"clock tree, {prefix}*")
    if name.startswith("hold"):
        return ("hold", "hold buffers")
    for prefix in REPAIR_PREFIXES:
        if name.startswith(prefix):
            return ("repair", f"repair, {prefix}*")
    unit = first_part(name)
    return ("logic", f"logic, {unit}" if unit else "logic, top level")


def number(value, digits=0):
    return f"{value:,.{digits}f}"


def table(headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--out")
    args = parser.parse_args()

    masters = {}
    for name in CELL_LEFS:
        read_lef(os.path.join(args.lef_dir, name), masters)
    components, ports, nets = read_def(args.def_file)

    # cells and their kinds
    cells = {}
    for name, master_name in components:
        if master_name.startswith("FILLER"):
            continue
        master = masters.get(master_name)
        if master is None or master["size"] is None:
            fail(f"no LEF size for {master_name} of {name}")
        group, row = cell_kind(name, master)
        cells[name] = {"master": master, "group": group, "row": row,
                       "area": master["size"][0] * master["size"][1]}

    # area by kind
    by_row = defaultdict(lambda: [0, 0.0])
    for cell in cells.values():
        by_row[cell["row"]][0] += 1
        by_row[cell["row"]][1] += cell["area"]
    order = ["flop", "clock gate", "clock buffer", "hold", "repair", "spare", "logic", "tap", "macro"]
    group_of_row = {cell["row"]: cell["group"] for cell in cells.values()}
    rows_sorted = sorted(by_row, key=lambda row: (order.index(group_of_row[row]), row))
    standard = [cell for cell in cells.values() if cell["group"] not in ("tap", "macro")]
    taps = [cell for cell in cells.values() if cell["group"] == "tap"]
    standard_area = sum(cell["area"] for cell in standard)
    tap_area = sum(cell["area"] for cell in taps)

    out = [f"Area of {args.def_file}, fill left out", ""]
    rows = []
    for row in rows_sorted:
        if group_of_row[row] == "macro":
            continue
        rows.append([row, number(by_row[row][0]), number(by_row[row][1], 1)])
    rows.append(["standard cells without taps", number(len(standard)), number(standard_area, 1)])
    rows.append(["standard cells with taps", number(len(standard) + len(taps)), number(standard_area + tap_area, 1)])
    for row in rows_sorted:
        if group_of_row[row] == "macro":
            rows.append([f"macros, {row}", number(by_row[row][0]), number(by_row[row][1], 1)])
    out += table(["kind", "cells", "area (um2)"], rows)

    # threshold and drive
    by_threshold = defaultdict(lambda: [0, 0.0])
    by_drive = defaultdict(lambda: [0, 0.0])
    for cell in standard:
        master_name = cell["master"]["name"]
        base, _, tag = master_name.rpartition("_ASAP7_75t")
        threshold = dict((suffix, label) for suffix, label in THRESHOLDS).get(tag)
        drive = re.search(r"x(p?[0-9]+(?:p[0-9]+)?)[a-zA-Z]*$", base)
        if threshold is None or drive is None:
            fail(f"no threshold or drive in {master_name}")
        by_threshold[threshold][0] += 1
        by_threshold[threshold][1] += cell["area"]
        by_drive["x" + drive.group(1)][0] += 1
        by_drive["x" + drive.group(1)][1] += cell["area"]
    out.append("Standard cells without taps by threshold and by drive strength")
    out.append("")
    out += table(["threshold", "cells", "area (um2)"],
                 [[label, number(by_threshold[label][0]), number(by_threshold[label][1], 1)]
                  for _, label in THRESHOLDS if label in by_threshold])

    def drive_key(text):
        return float(text[1:].replace("p", ".") if not text.startswith("xp") else "0." + text[2:])
    out += table(["drive", "cells", "area (um2)"],
                 [[drive, number(value[0]), number(value[1], 1)]
                  for drive, value in sorted(by_drive.items(), key=lambda item: drive_key(item[0]))])

    # connectivity
    driver_of = {}
    sinks_of = defaultdict(list)
    net_of = {}
    for net, pins in nets:
        for instance, pin in pins:
            if instance == "PIN":
                if ports.get(pin) == "INPUT":
                    driver_of[net] = ("PIN", pin)
                else:
                    sinks_of[net].append(("PIN", pin))
                continue
            cell = cells.get(instance)
            if cell is None:
                continue
            lef_pin = cell["master"]["pins"].get(pin)
            if lef_pin is None:
                fail(f"pin {pin} of {instance} not in the LEF of {cell['master']['name']}")
            if lef_pin["use"] in ("POWER", "GROUND"):
                continue
            net_of[(instance, pin)] = net
            if lef_pin["direction"] == "OUTPUT":
                driver_of[net] = (instance, pin)
            else:
                sinks_of[net].append((instance, pin))

    def is_hold(instance):
        return instance in cells and cells[instance]["group"] == "hold"

    def buffer_pins(instance):
        pins = cells[instance]["master"]["pins"]
        inputs = [pin for pin, data in pins.items() if data["direction"] == "INPUT" and data["use"] == "SIGNAL"]
        outputs = [pin for pin, data in pins.items() if data["direction"] == "OUTPUT"]
        if len(inputs) != 1 or len(outputs) != 1:
            fail(f"hold buffer {instance} is no single-input buffer")
        return inputs[0], outputs[0]

    def driver_kind(driver):
        if driver is None:
            return "no driver"
        if driver[0] == "PIN":
            return "input port"
        group = cells[driver[0]]["group"]
        return {"flop": "scan flop", "logic": "logic", "repair": "repair buffer", "macro": "macro",
                "clock gate": "clock gate", "clock buffer": "clock buffer", "spare": "spare"}.get(group, group)

    def end_kind(instance, pin):
        if instance == "PIN":
            return "other, output port"
        cell = cells[instance]
        if cell["group"] == "macro":
            return "macro pin"
        if pin == "SI" and cell["group"] == "flop":
            return "scan-in"
        if pin == "D" and cell["group"] == "flop":
            return "data"
        if pin == "SE":
            return "scan enable"
        return f"other, {driver_kind((instance, pin))}"

    # hold buffers by cause: each buffer's root driver and the end pins below it
    root_of = {}

    def hold_root(instance):
        chain = []
        while instance not in root_of:
            chain.append(instance)
            driver = driver_of.get(net_of.get((instance, buffer_pins(instance)[0])))
            if driver is None or not is_hold(driver[0]):
                root_of[instance] = driver
                break
            if driver[0] in chain:
                fail(f"hold buffer loop at {instance}")
            instance = driver[0]
        for other in chain:
            root_of[other] = root_of[instance]
        return root_of[instance]

    ends_of = {}

    def hold_ends(instance):
        if instance in ends_of:
            return ends_of[instance]
        _, output_pin = buffer_pins(instance)
        ends = set()
        for sink in sinks_of.get(net_of.get((instance, output_pin)), []):
            ends |= hold_ends(sink[0]) if is_hold(sink[0]) else {end_kind(*sink)}
        ends_of[instance] = ends
        return ends

    hold_buffers = [name for name, cell in cells.items() if cell["group"] == "hold"]
    sys.setrecursionlimit(max(10000, 4 * len(hold_buffers)))
    by_cause = defaultdict(lambda: [0, 0.0])
    for name in hold_buffers:
        ends = hold_ends(name)
        end = " and ".join(sorted(ends, key=lambda kind: (END_KINDS.index(kind.split(",")[0]), kind))) or "no load"
        cause = (driver_kind(hold_root(name)), end)
        by_cause[cause][0] += 1
        by_cause[cause][1] += cells[name]["area"]
    out.append("Hold buffers by the kind of cell at the head of their chain and the pins at its ends")
    out.append("")
    rows = [[driver, end, number(value[0]), number(value[1], 1)]
            for (driver, end), value in sorted(by_cause.items(), key=lambda item: -item[1][0])]
    rows.append(["all", "", number(len(hold_buffers)), number(sum(cells[name]["area"] for name in hold_buffers), 1)])
    out += table(["driver", "end pins", "buffers", "area (um2)"], rows)

    # scan links from QN to SI through hold buffers, by clock leaf
    def clock_net(instance):
        for pin, data in cells[instance]["master"]["pins"].items():
            if data["use"] == "CLOCK":
                return net_of.get((instance, pin))
        return None

    def clock_driver_kind(net):
        driver = driver_of.get(net)
        if driver is None:
            return "no driver"
        if driver[0] == "PIN":
            return "port"
        return {"clock buffer": "buffer", "clock gate": "gate"}.get(cells[driver[0]]["group"], "other")

    links = defaultdict(lambda: [0, 0, set()])
    other_heads = defaultdict(int)
    for name, cell in cells.items():
        if cell["group"] != "flop" or "SI" not in cell["master"]["pins"]:
            continue
        buffers = []
        driver = driver_of.get(net_of.get((name, "SI")))
        while driver is not None and is_hold(driver[0]):
            buffers.append(driver[0])
            driver = driver_of.get(net_of.get((driver[0], buffer_pins(driver[0])[0])))
        if driver is None or driver[0] == "PIN" or cells[driver[0]]["group"] != "flop" or driver[1] != "QN":
            other_heads[driver_kind(driver)] += 1
            continue
        launch, capture = clock_net(driver[0]), clock_net(name)
        if launch == capture:
            key = ("same leaf", clock_driver_kind(capture))
        else:
            key = ("other leaf", f"{clock_driver_kind(launch)} to {clock_driver_kind(capture)}")
        links[key][0] += 1
        links[key][1] += 1 if buffers else 0
        links[key][2].update(buffers)
    out.append("Scan links from a flop's QN to the next flop's SI through hold buffers, by the clock nets "
               "of the two flops and the kind of cell driving them")
    out.append("")
    rows = []
    for key in sorted(links, key=lambda item: (item[0] != "same leaf", item[1])):
        count, buffered, buffers = links[key]
        area = sum(cells[name]["area"] for name in buffers)
        rows.append([key[0], key[1], number(count), number(buffered), number(len(buffers)), number(area, 1)])
    all_buffers = set().union(*(value[2] for value in links.values())) if links else set()
    rows.append(["all", "", number(sum(value[0] for value in links.values())),
                 number(sum(value[1] for value in links.values())), number(len(all_buffers)),
                 number(sum(cells[name]["area"] for name in all_buffers), 1)])
    out += table(["clock nets", "clock drivers", "links", "buffered", "hold buffers", "area (um2)"], rows)
    heads = ", ".join(f"{count} from {kind}" for kind, count in sorted(other_heads.items()))
    out.append(f"SI pins reached from no flop's QN through hold buffers alone: {heads or 'none'}.")
    out.append("")

    text = "\n".join(out)
    print(text)
    if args.out:
        with open(args.out, "w") as report:
            report.write(text + "\n")
    print(f"AREA REPORT DONE: {number(standard_area, 1)} um2 of standard cells without taps, "
          f"{number(standard_area + tap_area, 1)} um2 with taps, {len(hold_buffers)} hold buffers")


if __name__ == "__main__":
    main()
