#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import picture  # noqa: E402

CLOCK_PORT = "core_clk"
SUM_TOLERANCE = 0.001
BANK_THRESHOLD_MW = 0.03

BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
MACRO = re.compile(r"^fakeram")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SYNTHESIS_GATE = re.compile(r"\.clockgate\$_\d+$")
RTL_GATE = re.compile(r"\.u_cell$")
HOLD_MUX = re.compile(r"\$_S?DFFE")
BIT_INDEX = re.compile(r"(\[\d+\])+$")
MAC_UNIT = re.compile(r"g_unit\[\d+\]")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
DECLARATIONS = {"module", "input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

LIBERTY_MACROS = "SRAM macros, Liberty"
STATED_MACROS = "SRAM macros, stated"
GROUPS = ["clock network", "registers", "combinational logic", LIBERTY_MACROS, STATED_MACROS]
CLOCK_TOP = "clock tree, top"
MACROS = "SRAM macros"
MAC_ARRAY = "MAC array"
NO_UNIT = "no unit (ties, spares, port buffers)"


def fail(message):
    print(f"POWER REPORT FAIL: {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    return path


class Netlist:
    # cells, index and nets() have the shape of picture.Layout, which picture.assign_units reads
    def __init__(self, path):
        with open(need(path)) as file:
            text = file.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.cells = []
        self.pins = {}
        self.net_pins = defaultdict(list)
        self.ports = set()
        for statement in text.split(";"):
            words = statement.split()
            if words and words[0] == "endmodule":
                words = words[1:]
            if not words:
                continue
            if words[0] in DECLARATIONS:
                if words[0] in ("input", "output", "inout"):
                    self.ports.update(word.strip(",") for word in words[1:] if not word.startswith("["))
                continue
            if words[0] == "assign":
                if not re.match(r"^\s*assign\s+\S+\s*=\s*\S+\s*$", statement):
                    fail(f"unparsed assignment '{' '.join(words)[:80]}'")
                continue
            match = re.match(r"\s*(?:endmodule\s+)?(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                fail(f"unparsed statement '{' '.join(words)[:80]}'")
            master, name, body = match.groups()
            name = name.lstrip("\\")
            found = CONNECTION.findall(body)
            if len(found) != len(re.findall(r"\.\w+\s*\(", body)):
                fail(f"unparsed connections of {name}")
            connections = {}
            for pin, net in found:
                # a bus pin takes a concatenation, most significant bit first
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{}").split(",")]
                    pairs = [(f"{pin}[{len(bits) - 1 - number}]", bit) for number, bit in enumerate(bits)]
                else:
                    pairs = [(pin, net.strip())]
                for pin_name, net_name in pairs:
                    net_name = net_name.lstrip("\\")
                    if net_name and not re.match(r"^\d+'[bh]", net_name):
                        connections[pin_name] = net_name
                        self.net_pins[net_name].append((name, pin_name))
            if name in self.pins:
                fail(f"instance {name} appears twice in {path}")
            self.cells.append((name, master, None))
            self.pins[name] = connections
        if not self.cells:
            fail(f"no instances in {path}")
        if CLOCK_PORT not in self.ports:
            fail(f"no {CLOCK_PORT} port in {path}")
        self.index = {cell[0]: number for number, cell in enumerate(self.cells)}
        self.master = {name: master for name, master, _ in self.cells}
        self.driver = {}
        for name, connections in self.pins.items():
            for pin, net in connections.items():
                if pin in OUTPUT_PINS or (MACRO.match(self.master[name]) and pin.startswith("rd_out")):
                    self.driver[net] = name

    def nets(self):
        for name, pins in self.net_pins.items():
            yield name, pins, None


def read_table(path, header):
    rows = {}
    with open(need(path)) as file:
        reader = csv.reader(file, delimiter="\t")
        first = next(reader, None)
        if first != header:
            fail(f"unexpected header in {path}: {first}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(header):
                fail(f"{path} line {number}: {len(row)} fields")
            try:
                values = [float(value) for value in row[2:]]
            except ValueError:
                fail(f"{path} line {number}: not a number in {row[2:]}")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path} line {number}: {row[2:]}")
            if row[0] in rows:
                fail(f"{path} line {number}: {row[0]} appears twice")
            rows[row[0]] = (row[1], values)
    if not rows:
        fail(f"no instances in {path}")
    return rows


def read_power(path):
    rows = read_table(path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    for name, (_, values) in rows.items():
        if abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * abs(values[3]):
            fail(f"{path}: the parts of {name} do not add up to its total")
    return rows


def read_activity(path):
    # pins are written as instance.pin with Tcl escapes, and a closing loop applies them
    activity = {}
    closed = False
    with open(need(path)) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if closed:
                if line.startswith('set "::so::activity('):
                    fail(f"{path} line {number}: activity after the closing loop")
                continue
            if line.startswith("foreach "):
                closed = True
                continue
            match = ACTIVITY.match(line)
            if not match:
                fail(f"{path} line {number}: unparsed '{line[:80]}'")
            try:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path} line {number}: not a number in '{line[:80]}'")
    if not closed:
        fail(f"{path} ends without its closing loop")
    if activity.get(CLOCK_PORT, (0, 0))[0] <= 0:
        fail(f"{path} gives no toggle rate for {CLOCK_PORT}")
    return activity


def read_figures(path):
    with open(need(path)) as file:
        figures = json.load(file).get("figures", {})
    for key in ("power_mw", "workload_ns"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path} has no figure {key}")
    return figures


def read_stated_power(path):
    # the configuration names its includes from the repository root, where make runs
    with open(need(path), "rb") as file:
        config = tomllib.load(file)
    stated = dict(config.get("power", {}).get("macro_mw", {}))
    for include in config.get("include", []):
        with open(need(include), "rb") as file:
            stated.update(tomllib.load(file).get("power", {}).get("macro_mw", {}))
    if not stated:
        fail(f"no [power] macro_mw in {path} or its includes")
    return stated


def check_same_cells(netlist, power, leakage_ss):
    for name, master, _ in netlist.cells:
        if name not in power:
            fail(f"{name} of the netlist has no row in instances.tsv")
        if power[name][0] != master:
            fail(f"{name} is {master} in the netlist and {power[name][0]} in instances.tsv")
    for name, (master, values) in power.items():
        if name not in netlist.index and (not PHYSICAL.match(master) or any(values)):
            fail(f"{name} ({master}) of instances.tsv is not in the netlist")
    if leakage_ss is not None and set(leakage_ss) != set(power):
        differ = sorted(set(power) ^ set(leakage_ss))
        fail(f"the SS leakage table and instances.tsv differ in {len(differ)} instances, first {differ[0]}")


def trace_clock(netlist):
    # forward from the clock port through buffers, inverters and gates; each clock net keeps the
    # nearest gate above it
    gate_of_net = {CLOCK_PORT: None}
    clock_cells = {}
    clocked = {}
    frontier = [CLOCK_PORT]
    while frontier:
        net = frontier.pop()
        gate = gate_of_net[net]
        for inst, pin in netlist.net_pins.get(net, []):
            master = netlist.master[inst]
            if GATE.match(master) and pin == "CLK":
                output, next_gate = netlist.pins[inst].get("GCLK"), inst
            elif BUFFER.match(master) and pin == "A":
                output, next_gate = netlist.pins[inst].get("Y"), gate
            elif FLOP.match(master) and pin == "CLK":
                clocked[inst] = gate
                continue
            else:
                continue
            clock_cells[inst] = gate
            if output is None:
                fail(f"clock cell {inst} drives nothing")
            if output in gate_of_net:
                if gate_of_net[output] != next_gate:
                    fail(f"clock net {output} is reached under two gates")
                continue
            gate_of_net[output] = next_gate
            frontier.append(output)

    for name, master, _ in netlist.cells:
        if GATE.match(master) and name not in clock_cells:
            fail(f"clock gate {name} is not reached from {CLOCK_PORT}")
        if FLOP.match(master) and name not in clocked and not name.startswith("spare_"):
            fail(f"flip-flop {name} is not reached from {CLOCK_PORT}")
    return clock_cells, clocked


def gate_kind(name):
    if SYNTHESIS_GATE.search(name):
        return "synthesis gate"
    if RTL_GATE.search(name):
        return "RTL gate"
    fail(f"clock gate {name} is neither a synthesis gate nor the cell of the RTL's wrapper")


def unit_title(label):
    return picture.UNITS[label][1] if label is not None else NO_UNIT


def assign_units(netlist, clock_cells, clocked, power):
    labels = picture.assign_units(netlist)

    # buffers on nets of more than 16 pins get no vote, so a buffer tree joins the unit that drives it
    for number, (name, _, _) in enumerate(netlist.cells):
        inst = name
        seen = set()
        while labels[number] is None and BUFFER.match(netlist.master[inst]) and inst not in seen:
            seen.add(inst)
            inst = netlist.driver.get(netlist.pins[inst].get("A"))
            if inst is None:
                break
            labels[number] = labels[netlist.index[inst]]

    group_of = {}
    unit_of = {}
    for name, (master, _) in power.items():
        number = netlist.index.get(name)
        if MACRO.match(master):
            group_of[name], unit_of[name] = LIBERTY_MACROS, MACROS
        elif name in clock_cells:
            # clock buffers below a gate belong to the gate's unit, the rest of the tree to the top
            owner = name if GATE.match(master) else clock_cells[name]
            if owner and GATE.match(master):
                gate_kind(owner)
            label = picture.unit_of(owner) if owner else None
            group_of[name], unit_of[name] = "clock network", unit_title(label) if label is not None else CLOCK_TOP
        elif name in clocked:
            group_of[name], unit_of[name] = "registers", unit_title(labels[number])
        else:
            group_of[name] = "combinational logic"
            unit_of[name] = unit_title(labels[number] if number is not None else None)
    return group_of, unit_of


def add_up(power, leakage_ss, key_of):
    # internal, switching, leakage, total and SS leakage by key
    sums = defaultdict(lambda: [0.0] * 4 + [0.0 if leakage_ss is not None else None])
    for name, (_, values) in power.items():
        row = sums[key_of[name]]
        for column in range(4):
            row[column] += values[column]
        if leakage_ss is not None:
            row[4] += leakage_ss[name][1][0]
    return sums


def total_row(sums):
    return [None if all(row[column] is None for row in sums.values())
            else sum(row[column] for row in sums.values() if row[column] is not None) for column in range(5)]


def register_banks(clocked, netlist, power, activity, threshold_mw):
    core_toggles = activity[CLOCK_PORT][0]
    frequency = core_toggles / 2
    banks = defaultdict(lambda: {"bits": 0, "power": 0.0, "gates": set(), "hold_mux": False, "edges": 0.0, "changes": 0.0})
    for name, gate in clocked.items():
        bank = banks[MAC_UNIT.sub("g_unit[*]", BIT_INDEX.sub("", name.split("$", 1)[0]))]
        output = "QN" if "QN" in netlist.pins[name] else "Q"
        for pin in ("CLK", output):
            if f"{name}.{pin}" not in activity:
                fail(f"no activity for {name}.{pin}")
        bank["bits"] += 1
        bank["power"] += power[name][1][3]
        bank["gates"].add(gate)
        bank["hold_mux"] |= bool(HOLD_MUX.search(name))
        bank["edges"] += activity[f"{name}.CLK"][0] / core_toggles
        bank["changes"] += activity[f"{name}.{output}"][0] / frequency

    rows = []
    rest = [0, 0, 0.0]
    for name, bank in sorted(banks.items(), key=lambda item: -item[1]["power"]):
        if bank["power"] * 1e3 <= threshold_mw:
            rest = [rest[0] + 1, rest[1] + bank["bits"], rest[2] + bank["power"]]
            continue
        gates = sorted(gate for gate in bank["gates"] if gate)
        kinds = sorted({gate_kind(gate) for gate in gates} | ({"free"} if None in bank["gates"] else set()))
        # a gate from synthesis takes the place of the multiplexer that the register's name still shows
        if bank["hold_mux"] and not any(SYNTHESIS_GATE.search(gate) for gate in gates):
            kinds.append("hold mux")
        if not gates:
            gate_text, load = "none", "-"
        else:
            gate_text = f"``{gates[0]}``" if len(gates) == 1 else f"{len(gates)} gates"
            duties = []
            for gate in gates:
                if f"{gate}.ENA" not in activity:
                    fail(f"no activity for {gate}.ENA")
                duties.append(activity[f"{gate}.ENA"][1])
            load = f"{sum(duties) / len(duties):.4f}"
        rows.append([f"``{name}``", bank["bits"], gate_text, ", ".join(kinds), f"{bank['edges'] / bank['bits']:.4f}",
                     f"{bank['changes'] / bank['bits']:.4f}", load, f"{bank['power'] * 1e3:.3f}"])
    rows.append([f"{rest[0]} other banks", rest[1], "", "", "", "", "", f"{rest[2] * 1e3:.3f}"])
    bits = sum(bank["bits"] for bank in banks.values())
    bank_sum = sum(bank["power"] for bank in banks.values())
    rows.append(["all registers", bits, "", "", "", "", "", f"{bank_sum * 1e3:.3f}"])
    return rows, bank_sum, len(banks)


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def power_rows(names, sums, with_ss):
    rows = []
    for name in names:
        row = [name] + ["" if value is None else f"{value * 1e3:.3f}" for value in sums[name]]
        rows.append(row if with_ss else row[:5])
    return rows


def main():
    parser = argparse.ArgumentParser(description="power by group, by unit and by register bank from a sign-off run")
    parser.add_argument("signoff", help="sign-off folder of the level, such as build/signoff/csi_predictor")
    parser.add_argument("netlist", help="final netlist")
    parser.add_argument("--config", default="signoff/csi_predictor.toml")
    parser.add_argument("--leakage-ss", help="instance leakage at SS from scripts/leakage_ss.tcl")
    parser.add_argument("--run", required=True, help="the run's name, such as 'release-1.2 (1466a59)'")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bank-threshold", type=float, default=BANK_THRESHOLD_MW,
                        help="list the banks above this power in mW; below 0, every bank")
    args = parser.parse_args()

    # inputs
    power = read_power(os.path.join(args.signoff, "power", "instances.tsv"))
    activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))
    figures = read_figures(os.path.join(args.signoff, "report.json"))
    stated_mw = read_stated_power(args.config)
    netlist = Netlist(args.netlist)
    leakage_ss = read_table(args.leakage_ss, ["instance", "cell", "leakage_w"]) if args.leakage_ss else None
    with_ss = leakage_ss is not None
    check_same_cells(netlist, power, leakage_ss)

    # groups and units
    clock_cells, clocked = trace_clock(netlist)
    group_of, unit_of = assign_units(netlist, clock_cells, clocked, power)
    groups = add_up(power, leakage_ss, group_of)
    units = add_up(power, leakage_ss, unit_of)

    # stated macro power, which sign-off adds to the total only
    macros = [master for master, _ in power.values() if MACRO.match(master)]
    for master in set(macros) - set(stated_mw):
        fail(f"no stated power for macro {master} in {args.config}")
    stated_w = sum(stated_mw[master] for master in macros) * 1e-3
    groups[STATED_MACROS] = [None, None, None, stated_w, None]
    units[MACROS][3] += stated_w

    groups["total"] = total_row(groups)
    units["total"] = total_row(units)
    reported_w = figures["power_mw"] * 1e-3
    for title, sums in (("group", groups), ("unit", units)):
        if abs(sums["total"][3] - reported_w) > SUM_TOLERANCE * reported_w:
            fail(f"the {title} sum {sums['total'][3] * 1e3:.4f} mW differs from report.json's power_mw "
                 f"{figures['power_mw']:.4f} mW by more than {SUM_TOLERANCE:.1%}")

    array_titles = [title for prefix, title, _ in picture.UNITS if prefix.startswith("u_mac_array.")]
    units[MAC_ARRAY] = total_row({title: units[title] for title in array_titles})
    unit_order = []
    for _, title, _ in picture.UNITS:
        unit_order.append(title)
        if title == array_titles[-1]:
            unit_order.append(MAC_ARRAY)
    unit_order += [CLOCK_TOP, MACROS, NO_UNIT]
    for name in units:
        if name not in unit_order + ["total"]:
            fail(f"unit {name} has no row")

    # register banks
    bank_rows, bank_sum, bank_count = register_banks(clocked, netlist, power, activity, args.bank_threshold)
    if abs(bank_sum - groups["registers"][3]) > 1e-9:
        fail("the register banks do not add up to the registers group")

    # report
    columns = ["internal (mW)", "switching (mW)", "leakage TT (mW)", "total (mW)"] + (["leakage SS 100 C (mW)"] if with_ss else [])
    group_table = rst_table(["group"] + columns, power_rows(GROUPS + ["total"], groups, with_ss))
    unit_table = rst_table(["unit"] + columns, power_rows([name for name in unit_order if name in units] + ["total"], units, with_ss))
    bank_table = rst_table(["register bank", "bits", "clock gate", "clocking", "clock edges per cycle",
                            "data changes per cycle", "load frequency", "power (mW)"], bank_rows)
    gated = sum(1 for gate in clocked.values() if gate)
    title = f"Power of {args.run}"
    text = [
        title,
        "=" * len(title),
        "",
        f"The figures are sign-off's power at TT on the sustained workload ({figures['workload_ns']:,.0f} ns), with "
        f"the activity of its own gate-level simulation, {figures['power_mw']:.2f} mW in all. The SRAM macros have "
        f"typical views only, so their figures are estimates. Their stated power ({stated_w * 1e3:.1f} mW) is added "
        f"to the total, as sign-off adds it. This file is generated by scripts/power_report.py (``make "
        f"power-report``) from that run's power table and activity.",
        "",
        "By group",
        "--------",
        "",
        f"The clock network is the clock gates and the buffers and inverters on the nets traced from ``{CLOCK_PORT}`` "
        f"through buffers, inverters and gates. Registers are the flip-flops that the trace reaches. The spare "
        f"flip-flops, whose clock pins are tied, count with the combinational logic.",
        "",
        group_table,
        "",
    ]
    if with_ss:
        text += ["The SS column is each cell's leakage at SS 0.63 V 100 C with the workload's pin duties. The SRAM "
                 "rows repeat their typical leakage, since they have no SS view.", ""]
    text += [
        "By unit",
        "-------",
        "",
        "Cells that carry a unit's name belong to it, and cells named by synthesis alone join the unit of their "
        "neighbours in the netlist. Buffer trees on wide nets belong to the unit that drives them. Clock buffers "
        "below a clock gate belong to the gate's unit, and the rest of the clock tree is the top. The MAC array row "
        "is the sum of its units and its control.",
        "",
        unit_table,
        "",
        "Register banks",
        "--------------",
        "",
        f"A bank is the flip-flops of one register name without its bit indices, in all four MAC units together "
        f"(``g_unit[*]``). Clock edges per cycle are the "
        f"clock pin's toggle rate over ``{CLOCK_PORT}``'s, data changes per cycle are the output's toggles in a "
        f"clock period, and the load frequency is the duty of the gate's enable (``ENA``), a mean "
        f"over the bank's gates where it has several. The first two are means over the bank's bits. A hold mux is noted where synthesis built the register with an enable (``$_DFFE`` "
        f"or ``$_SDFFE``) and put no clock gate of its own in front of it. {gated:,} of {len(clocked):,} flip-flops are gated"
        + (", and every bank is listed." if args.bank_threshold < 0 else
           f", and the banks above {args.bank_threshold} mW are listed."),
        "",
        bank_table,
        "",
    ]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as file:
        file.write("\n".join(text))

    print(f"groups: clock network {groups['clock network'][3] * 1e3:.3f} mW, registers {groups['registers'][3] * 1e3:.3f} mW, "
          f"combinational {groups['combinational logic'][3] * 1e3:.3f} mW, macros "
          f"{(groups[LIBERTY_MACROS][3] + stated_w) * 1e3:.3f} mW")
    print("sign-off: " + ", ".join(f"{key} {figures[key]:.3f}" for key in
                                   ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
                                   if isinstance(figures.get(key), (int, float))))
    print(f"POWER REPORT PASS: {groups['total'][3] * 1e3:.3f} mW against power_mw {figures['power_mw']:.3f} mW, "
          f"{bank_count} register banks, written to {args.out}")


if __name__ == "__main__":
    main()
