#!/usr/bin/env python3
import argparse
import glob
import gzip
import itertools
import json
import os
import re
import subprocess
import sys

CHAINS = 8
BALANCE_PCT = 5.0
SCAN_ENABLE = "scan_en"
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SPARE_PREFIX = "spare_"
SIM_MODELS = ["sim/ICGx1_ASAP7_75t_L.sv", "sim/fakeram7_256x32.sv", "sim/fakeram7_256x256.sv"]
LIB_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
VT_LIBRARIES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
TIME_LIMIT_S = 3600


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


# liberty functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"unparsed function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(", "0", "1") or peek()[0].isalpha())):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        node = parse_primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_primary():
        token = take() if peek() is not None else None
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is not None and token[0].isalpha():
            return ("name", token)
        raise ValueError(f"unparsed function '{text}'")

    node = parse_or()
    if position != len(tokens):
        raise ValueError(f"unparsed function '{text}'")
    return node


def to_verilog(node):
    kind = node[0]
    if kind == "name":
        return node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~({to_verilog(node[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(node[1])} {operator} {to_verilog(node[2])})"


def evaluate(node, values):
    kind = node[0]
    if kind == "name":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def names_in(node):
    if node[0] == "name":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(names_in(child) for child in node[1:]))


def group_body(text, start):
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise ValueError("unbalanced group")


def attribute(body, name):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", body, re.M)
    return match.group(1).strip() if match else None


def read_liberty_cells(wanted):
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    suffixes = {name.rsplit("_", 1)[1] for name in wanted}
    cells = {}
    for suffix in sorted(suffixes):
        if suffix not in VT_LIBRARIES:
            continue
        for group in LIB_GROUPS:
            found = glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{VT_LIBRARIES[suffix]}_TT_nldm_*.lib*"))
            if len(found) != 1:
                fail(f"expected one {group} {VT_LIBRARIES[suffix]} library at TT in {lib_dir}, found {len(found)}")
            opener = gzip.open if found[0].endswith(".gz") else open
            with opener(found[0], "rt") as file:
                text = file.read()
            for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M):
                if match.group(1) in wanted:
                    cells[match.group(1)] = parse_cell(match.group(1), group_body(text, match.end()))
    return cells


def parse_cell(name, body):
    cell = {"name": name, "pins": {}, "ff": None, "latch": None, "statetable": "statetable" in body}
    for match in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", body, re.M):
        pin_body = group_body(body, match.end())
        cell["pins"][match.group(1)] = {
            "direction": attribute(pin_body, "direction"),
            "function": attribute(pin_body, "function"),
            "state_function": attribute(pin_body, "state_function"),
        }
    for kind in ("ff", "latch"):
        match = re.search(rf"^\s*{kind}\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", body, re.M)
        if match:
            group = group_body(body, match.end())
            cell[kind] = {"state": match.group(1), "inverse": match.group(2)}
            for key in ("clocked_on", "next_state", "clear", "preset", "enable", "data_in"):
                cell[kind][key] = attribute(group, key)
    return cell


def cell_model(cell):
    pins = cell["pins"]
    inputs = [pin for pin, data in pins.items() if data["direction"] == "input"]
    outputs = [pin for pin, data in pins.items() if data["direction"] == "output"]
    ports = [f"input {pin}" for pin in inputs] + [f"output {pin}" for pin in outputs]
    lines = [f"module {cell['name']} ({', '.join(ports)});"]
    if cell["ff"]:
        ff = cell["ff"]
        clock = parse_function(ff["clocked_on"])
        if clock[0] != "name":
            raise ValueError(f"{cell['name']}: clock '{ff['clocked_on']}' is not a plain pin")
        lines += [f"  reg {ff['state']};", f"  wire {ff['inverse']} = ~{ff['state']};"]
        events = [f"posedge {clock[1]}"]
        body = f"{ff['state']} <= {to_verilog(parse_function(ff['next_state']))};"
        for key, value in (("preset", "1'b1"), ("clear", "1'b0")):
            if ff[key]:
                lines.append(f"  wire {key}_active = {to_verilog(parse_function(ff[key]))};")
                events.append(f"posedge {key}_active")
                body = f"if ({key}_active) {ff['state']} <= {value}; else {body}"
        lines.append(f"  always @({' or '.join(events)}) {body}")
    elif cell["latch"]:
        latch = cell["latch"]
        lines += [f"  reg {latch['state']};", f"  wire {latch['inverse']} = ~{latch['state']};",
                  f"  always_latch if ({to_verilog(parse_function(latch['enable']))}) "
                  f"{latch['state']} = {to_verilog(parse_function(latch['data_in']))};"]
    elif cell["statetable"]:
        if sorted(inputs) != ["CLK", "ENA", "SE"] or outputs != ["GCLK"]:
            raise ValueError(f"{cell['name']}: state table of an unknown kind")
        lines += ["  reg enable_latched;", "  always_latch if (!CLK) enable_latched = ENA | SE;",
                  "  assign GCLK = CLK & enable_latched;", "endmodule"]
        return "\n".join(lines)
    for pin in outputs:
        function = pins[pin]["function"]
        if function is None:
            raise ValueError(f"{cell['name']}: output {pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(parse_function(function))};")
    lines.append("endmodule")
    return "\n".join(lines)


# netlist

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S)", re.S)


def tokenize(text):
    tokens = []
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                fail(f"unparsed netlist text near '{text[position:position + 40]}'")
            return tokens
        token = match.group(1)
        position = match.end()
        if token.startswith("//") or token.startswith("/*"):
            continue
        tokens.append(token[1:] if token.startswith("\\") else token)


def parse_netlist(path):
    with open(path) as file:
        tokens = tokenize(file.read())
    netlist = {"ports": {}, "instances": [], "assigns": [], "top": None}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            fail(f"netlist: expected '{value}', found '{tokens[position]}' at token {position}")
        position += 1

    def net_reference():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "{":
            parts = [net_reference()]
            while tokens[position] == ",":
                position += 1
                parts.append(net_reference())
            expect("}")
            return parts
        if re.match(r"\d+'", token):
            return "const:" + token
        if position < len(tokens) and tokens[position] == "[":
            index = tokens[position + 1]
            if tokens[position + 2] != "]":
                fail(f"netlist: part select on {token}")
            position += 3
            return f"{token}[{index}]"
        return token

    modules = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            modules += 1
            netlist["top"] = tokens[position + 1]
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            position += 1
        elif token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            position += 1
            width = 1
            if tokens[position] == "[":
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
                width = abs(high - low) + 1
                position += 5
            while True:
                name = tokens[position]
                position += 1
                if token in ("input", "output", "inout"):
                    netlist["ports"][name] = (token, width)
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(";")
                break
        elif token == "assign":
            position += 1
            target = net_reference()
            expect("=")
            source = net_reference()
            expect(";")
            netlist["assigns"].append((target, source))
        else:
            master = token
            name = tokens[position + 1]
            position += 2
            expect("(")
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    fail(f"netlist: positional connection on {name}")
                pin = tokens[position + 1]
                position += 2
                expect("(")
                if tokens[position] != ")":
                    pins[pin] = net_reference()
                expect(")")
            position += 1
            expect(";")
            netlist["instances"].append((master, name, pins))
    if modules != 1:
        fail(f"expected one flat module in {path}, found {modules}")
    return netlist


def sim_model_pins(path):
    with open(path) as file:
        text = file.read()
    name = re.search(r"^\s*module\s+(\w+)", text, re.M).group(1)
    pins = {match.group(2): match.group(1)
            for match in re.finditer(r"\b(input|output)\s+(?:logic|wire)?\s*(?:\[[^\]]*\])?\s*(\w+)", text)}
    return name, pins


# chain trace

def trace_chains(netlist, cells, model_pins):
    drivers = {}
    for target, source in netlist["assigns"]:
        drivers.setdefault(target, []).append(("assign", source))
    for name, (direction, width) in netlist["ports"].items():
        if direction == "input":
            for bit in range(width):
                drivers.setdefault(name if width == 1 else f"{name}[{bit}]", []).append(("port", name, bit))
    scan_flops = set()
    for master, name, pins in netlist["instances"]:
        if master in cells:
            directions = {pin: data["direction"] for pin, data in cells[master]["pins"].items()}
            if cells[master]["ff"] and "SI" in directions:
                scan_flops.add(name)
        elif master in model_pins:
            directions = model_pins[master]
        else:
            continue
        for pin, connection in pins.items():
            if directions.get(pin) == "output":
                for net in connection if isinstance(connection, list) else [connection]:
                    drivers.setdefault(net, []).append(("cell", master, name, pin, pins))

    chains = []
    for chain in range(CHAINS):
        net = f"{SCAN_OUT}[{chain}]"
        members = []
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                fail(f"chain {chain} loops at net {net}")
            seen.add(net)
            found = drivers.get(net, [])
            if len(found) != 1:
                fail(f"chain {chain}: net {net} has {len(found)} drivers")
            driver = found[0]
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "port":
                if driver[1] != SCAN_IN or driver[2] != chain:
                    fail(f"chain {chain} starts at port {driver[1]}[{driver[2]}], not {SCAN_IN}[{chain}]")
                break
            _, master, name, pin, pins = driver
            cell = cells.get(master)
            if cell is None:
                fail(f"chain {chain} passes {name} ({master}), which has no Liberty model")
            inputs = [item for item, data in cell["pins"].items() if data["direction"] == "input"]
            if cell["ff"]:
                ff = cell["ff"]
                if "SI" not in pins or "SE" not in pins:
                    fail(f"chain {chain} passes flop {name} ({master}) without a connected SI and SE")
                if ff["clocked_on"].strip() != "CLK":
                    fail(f"chain {chain} passes {name} ({master}), clocked on '{ff['clocked_on']}'; "
                         f"only rising-edge scan flops are simulated")
                next_state = parse_function(ff["next_state"])
                others = sorted(names_in(next_state) - {"SE", "SI"})
                captured = set()
                for values in itertools.product((0, 1), repeat=len(others)):
                    assignment = dict(zip(others, values), SE=1)
                    captured.add(tuple(evaluate(next_state, dict(assignment, SI=bit)) for bit in (0, 1)))
                if captured not in ({(0, 1)}, {(1, 0)}):
                    fail(f"{master} does not shift SI when SE is high")
                output = parse_function(cell["pins"][pin]["function"])
                shown = tuple(evaluate(output, {ff["state"]: state, ff["inverse"]: 1 - state}) for state in (0, 1))
                inversions += (captured.pop() == (1, 0)) ^ (shown == (1, 0))
                members.append(name)
                net = pins["SI"]
            elif len(inputs) == 1 and not cell["latch"] and not cell["statetable"]:
                output = parse_function(cell["pins"][pin]["function"])
                response = tuple(evaluate(output, {inputs[0]: bit}) for bit in (0, 1))
                if response not in ((0, 1), (1, 0)):
                    fail(f"chain {chain} passes {name} ({master}), which is constant")
                inversions += response == (1, 0)
                net = pins.get(inputs[0])
                if net is None:
                    fail(f"chain {chain}: {name} ({master}) has its input unconnected")
            else:
                fail(f"chain {chain} passes {name} ({master}), which is neither a buffer, an inverter nor a scan flop")
            if not isinstance(net, str) or net.startswith("const:"):
                fail(f"chain {chain} ends in a constant or an open pin before {SCAN_IN}[{chain}]")
        members.reverse()
        chains.append({"length": len(members), "parity": inversions % 2, "members": members})
    return chains, scan_flops


# simulation

TESTBENCH = """`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit PARITY [CHAINS] = '{{{parities}}};

{declarations}

  {top} dut (
{connections}
  );

  always #5 {clock} = ~{clock};

  bit [31:0] state [CHAINS];
  bit        sent [CHAINS][CYCLES];
  int        compared [CHAINS];
  int        mismatches [CHAINS];

  initial begin
{settings}
    {clock} = 1'b0;
    {enable} = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (32'(chain) * 32'h01000193);
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge {clock});
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if ({scan_out}[chain] !== (sent[chain][cycle - LENGTH[chain]] ^ PARITY[chain])) begin
            if (mismatches[chain] < 3)
              $display("SCAN mismatch chain %0d cycle %0d", chain, cycle);
            mismatches[chain]++;
          end
        end
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        sent[chain][cycle] = state[chain][0];
        {scan_in}[chain] = state[chain][0];
      end
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d length %0d compared %0d mismatches %0d", chain, LENGTH[chain], compared[chain],
               mismatches[chain]);
    $display("SCAN DONE");
    $finish;
  end

endmodule
"""


def write_testbench(path, netlist, chains, clock):
    lengths = [chain["length"] for chain in chains]
    declarations, connections, settings = [], [], []
    for name, (direction, width) in netlist["ports"].items():
        vector = f" [{width - 1}:0]" if width > 1 else ""
        declarations.append(f"  logic{vector} {name};")
        connections.append(f"    .{name}({name})")
        if direction == "input" and name not in (clock, SCAN_ENABLE):
            settings.append(f"    {name} = '0;")
    text = TESTBENCH.format(chains=CHAINS, cycles=2 * max(lengths) + 16,
                            lengths=", ".join(str(length) for length in lengths),
                            parities=", ".join(f"1'b{chain['parity']}" for chain in chains),
                            declarations="\n".join(declarations), top=netlist["top"],
                            connections=",\n".join(connections), clock=clock, settings="\n".join(settings),
                            enable=SCAN_ENABLE, scan_in=SCAN_IN, scan_out=SCAN_OUT)
    with open(path, "w") as file:
        file.write(text)


def default_netlist():
    for name in ("7_final.v", "4_place.v"):
        path = os.path.join("build", "pnr", name)
        if os.path.exists(path):
            return path
    return os.path.join("build", "pnr", "7_final.v")


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of every chain of a netlist")
    parser.add_argument("netlist", nargs="?", default=default_netlist())
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/owncheck/scan_shift")
    parser.add_argument("--seed", default="1")
    args = parser.parse_args()

    for path in [args.netlist, args.design] + SIM_MODELS:
        if not os.path.exists(path):
            fail(f"missing {path}")
    with open(args.design) as file:
        clock = json.load(file)["clocks"][0]["port"]
    netlist = parse_netlist(args.netlist)
    for port, direction in ((clock, "input"), (SCAN_ENABLE, "input"), (SCAN_IN, "input"), (SCAN_OUT, "output")):
        if netlist["ports"].get(port, (None,))[0] != direction:
            fail(f"netlist has no {direction} {port}")

    # cell models
    model_pins = dict(sim_model_pins(path) for path in SIM_MODELS)
    masters = {master for master, _, _ in netlist["instances"]}
    physical = {master for master in masters if PHYSICAL_ONLY.match(master)}
    wanted = masters - set(model_pins) - physical
    cells = read_liberty_cells(wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        fail(f"no model for {', '.join(missing[:5])}")
    os.makedirs(args.work, exist_ok=True)
    models_path = os.path.join(args.work, "cells.v")
    with open(models_path, "w") as file:
        file.write("// generated by scripts/scan_shift.py from the platform's Liberty\n")
        for master in sorted(wanted):
            try:
                file.write(cell_model(cells[master]) + "\n\n")
            except ValueError as error:
                fail(str(error))
        for master in sorted(physical):
            file.write(f"module {master} ();\nendmodule\n\n")

    # chains from the SI pins
    chains, scan_flops = trace_chains(netlist, cells, model_pins)
    lengths = [chain["length"] for chain in chains]
    on_chains = [name for chain in chains for name in chain["members"]]
    if len(set(on_chains)) != len(on_chains):
        fail("a flop sits on two chains")
    # spare flops stay off the chains, with every input on a tie cell
    tie_nets = {connection for master, name, pins in netlist["instances"]
                if master in cells and master.startswith("TIE") for connection in pins.values()}
    spares = set()
    for master, name, pins in netlist["instances"]:
        if name not in scan_flops or not name.startswith(SPARE_PREFIX):
            continue
        for pin, data in cells[master]["pins"].items():
            if data["direction"] == "input" and pins.get(pin) not in tie_nets:
                fail(f"spare flop {name} has input {pin} on {pins.get(pin)}, which no tie cell drives")
        if name in on_chains:
            fail(f"spare flop {name} sits on a chain")
        spares.add(name)
    off_chains = scan_flops - set(on_chains) - spares
    other_flops = [name for master, name, _ in netlist["instances"]
                   if master in cells and (cells[master]["ff"] or cells[master]["latch"]) and name not in scan_flops]
    for chain, data in enumerate(chains):
        print(f"chain {chain}: {data['length']} flops, {'inverted' if data['parity'] else 'same polarity'} at the output")
    if off_chains or other_flops:
        fail(f"{len(off_chains)} scan flops off every chain and {len(other_flops)} flops or latches without scan")
    if min(lengths) == 0:
        fail("a chain holds no flop")
    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)

    # shift in the simulator
    testbench_path = os.path.join(args.work, "scan_tb.sv")
    write_testbench(testbench_path, netlist, chains, clock)
    build_dir = os.path.join(args.work, "obj")
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_tb", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "--x-assign", "unique", "--x-initial", "unique", "-j", "4",
               "--build-jobs", "4", "-Mdir", build_dir, "-o", "scan_tb", models_path, *SIM_MODELS, args.netlist,
               testbench_path]
    log_path = os.path.join(args.work, "scan_shift.log")
    try:
        with open(log_path, "w") as log:
            built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
        if built.returncode != 0:
            fail(f"the simulator's build failed, see {log_path}")
        ran = subprocess.run([os.path.join(build_dir, "scan_tb"), "+verilator+rand+reset+2",
                              f"+verilator+seed+{args.seed}"], capture_output=True, text=True, timeout=TIME_LIMIT_S)
    except FileNotFoundError as error:
        fail(f"{error.filename} not found")
    except subprocess.TimeoutExpired:
        fail(f"no result within {TIME_LIMIT_S} s")
    with open(log_path, "a") as log:
        log.write(ran.stdout + ran.stderr)
    results = {int(chain): (int(compared), int(mismatches)) for chain, compared, mismatches in
               re.findall(r"^SCAN chain (\d+) length \d+ compared (\d+) mismatches (\d+)$", ran.stdout, re.M)}
    for line in ran.stdout.splitlines():
        if line.startswith("SCAN mismatch"):
            print(line)
    if ran.returncode != 0 or "SCAN DONE" not in ran.stdout or sorted(results) != list(range(CHAINS)):
        fail(f"simulation ended without its summary (exit {ran.returncode}), see {log_path}")
    broken = [chain for chain, (compared, mismatches) in results.items() if mismatches or compared == 0]
    summary = (f"{len(on_chains)} flops in {CHAINS} chains of {min(lengths)} to {max(lengths)}, "
               f"spread {spread:.1f}% (limit {BALANCE_PCT:.0f}%), {len(spares)} tied spare flops off the chains")
    if broken:
        named = "chain" if len(broken) == 1 else "chains"
        fail(f"{named} {', '.join(map(str, broken))} did not shift ({summary})")
    if spread > BALANCE_PCT:
        fail(f"every chain shifts but the lengths are unbalanced ({summary})")
    print(f"SCAN SHIFT PASS: every chain shifts its pattern to {SCAN_OUT} ({summary})")


if __name__ == "__main__":
    main()
