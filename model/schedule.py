#!/usr/bin/env python3
import argparse
import json
import math
import random
import sys
from pathlib import Path

PRODUCTS = 58
NUM_MACS = (3, 4, 5, 6)
HORIZONS = 4
MAX_DEPTH = 7

# pipeline depths of the RTL, in chain cycles
READ_READY = 2
RESULT_READY = 6
RECIP_START = 5
RECIP_READY = 10
STATE_WB_LATENCY = 5
HISTORY_WB_LATENCY = 1

# sweep estimate: input skid and queue ahead of issue, output buffer behind the window
INPUT_CYCLES = 3
OUTPUT_CYCLES = 2
LINKS = 256

ENTRIES = [(0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3), (2, 2), (2, 3), (3, 3)]


def entry_name(i, j):
    return f"M{i}{j}"


WORD_FIELDS = (
    ["W0", "W1", "W2", "W3"]
    + [entry_name(i, j) for i, j in ENTRIES]
    + ["U0", "U1", "U2", "U3", "SAMPLE", "ERROR", "PM0", "PM1", "PM2", "PM3", "RH",
       "KM0", "KM1", "KM2", "KM3", "WN0", "WN1", "WN2", "WN3"]
    + ["X" + entry_name(i, j)[1:] for i, j in ENTRIES]
    + ["HAT1", "HAT2", "HAT3", "HAT4"]
)
SCALAR_FIELDS = ["LINK", "MVALUE", "HORIZON", "COUNT", "EXPONENT", "SR", "INVALID"]
FIELDS = WORD_FIELDS + SCALAR_FIELDS + ["NONE"]

# read from the state and history read registers, live in depth 0
BUS_FIELDS = {"W0", "W1", "W2", "W3", "U0", "U1", "U2", "U3", "COUNT", "EXPONENT"} | {
    entry_name(i, j) for i, j in ENTRIES}
# captured from the issue request at the end of chain cycle 0
ISSUE_FIELDS = {"SAMPLE", "LINK", "MVALUE", "HORIZON"}
# captured from the reciprocal when it is done
RECIP_FIELDS = {"SR", "INVALID"}

SHIFTS = ["NONE", "S12", "S15", "S17", "SW", "SP"]


def make_sums():
    """the 28 sums of one update, each term as (a, b, conj_a)"""
    sums = {}

    def add(name, terms, shift, addend="NONE", negate=False, real_only=False, result=None):
        sums[name] = dict(terms=terms, shift=shift, addend=addend, negate=negate,
                          real_only=real_only, result=result)

    u = ["U0", "U1", "U2", "U3"]
    add("ERROR", [(f"W{i}", u[i], True) for i in range(4)], "S12", "SAMPLE", negate=True,
        result="ERROR")
    for i in range(4):
        terms = []
        for j in range(4):
            if i <= j:
                terms.append((entry_name(i, j), u[j], False))
            else:
                terms.append((entry_name(j, i), u[j], True))
        add(f"PM{i}", terms, "S17", result=f"PM{i}")
    add("Q", [(u[i], f"PM{i}", True) for i in range(4)], "NONE")
    for i in range(4):
        add(f"KM{i}", [(f"PM{i}", "RH", False)], "S15", result=f"KM{i}")
    for i in range(4):
        add(f"WN{i}", [("ERROR", f"KM{i}", True)], "SW", f"W{i}", result=f"WN{i}")
    for i, j in ENTRIES:
        tag = f"{i}{j}"
        add(f"X{tag}", [(f"PM{j}", f"KM{i}", True)], "SP", f"M{tag}", negate=True,
            real_only=(i == j), result=f"X{tag}")
    vector = ["SAMPLE", "U0", "U1", "U2"]
    for step in range(1, HORIZONS + 1):
        add(f"HAT{step}", [(f"WN{i}", vector[i], True) for i in range(4)], "S12",
            result=f"HAT{step}")
        vector = [f"HAT{step}"] + vector[:3]
    return sums


SUMS = make_sums()
OPS = list(SUMS)


class ScheduleError(Exception):
    pass


def frame_of(num_mac):
    return math.ceil(PRODUCTS / num_mac)


class Schedule:
    """one placed table and every figure derived from it"""

    def __init__(self, num_mac, placement):
        # placement: {sum: (unit, [cycle of term 0, term 1, ...])}
        self.num_mac = num_mac
        self.frame = frame_of(num_mac)
        self.placement = placement
        self.derive()

    def derive(self):
        F = self.frame
        self.last = {name: max(cycles) for name, (_, cycles) in self.placement.items()}
        self.recip_start = self.last["Q"] + RECIP_START
        self.ready = {}
        for field in BUS_FIELDS:
            self.ready[field] = READ_READY
        for field in ISSUE_FIELDS:
            self.ready[field] = 1
        for name, spec in SUMS.items():
            if spec["result"]:
                self.ready[spec["result"]] = self.last[name] + RESULT_READY
        self.ready["RH"] = self.recip_start + RECIP_READY
        for field in RECIP_FIELDS:
            self.ready[field] = self.recip_start + RECIP_READY + 1

        wb_fields = ([f"WN{i}" for i in range(4)] + ["X" + entry_name(i, j)[1:] for i, j in ENTRIES]
                     + ["SAMPLE", "LINK", "MVALUE", "COUNT", "EXPONENT", "INVALID"])
        self.wb_req = max(self.ready[field] for field in wb_fields)
        while ((self.wb_req + STATE_WB_LATENCY) % F == 0
               or (self.wb_req + HISTORY_WB_LATENCY) % F == 0):
            self.wb_req += 1
        self.state_write = self.wb_req + STATE_WB_LATENCY
        self.history_write = self.wb_req + HISTORY_WB_LATENCY
        self.link_done = max(self.state_write, self.history_write) + 1

        # beat k leaves its register in out_start + k, loaded one cycle earlier
        self.out_start = max(self.ready[f"HAT{k + 1}"] - k + 1 for k in range(HORIZONS))
        self.out_start = max(self.out_start, self.ready["LINK"] + 1, self.ready["HORIZON"] + 1)
        self.chain = max(self.out_start + HORIZONS, self.link_done)
        self.depth = math.ceil(self.chain / F)
        self.sweep = (INPUT_CYCLES + (F - 1) + (LINKS - 1) * F + self.out_start + HORIZONS
                      + OUTPUT_CYCLES)

        # field uses as (chain cycle, what)
        self.uses = {field: [] for field in FIELDS}
        for name, (unit, cycles) in self.placement.items():
            spec = SUMS[name]
            for (a, b, _), cycle in zip(spec["terms"], cycles):
                self.uses[a].append((cycle, f"{name} term a"))
                self.uses[b].append((cycle, f"{name} term b"))
            c_last = self.last[name]
            if spec["addend"] != "NONE":
                self.uses[spec["addend"]].append((c_last, f"{name} addend"))
            if spec["shift"] in ("SW", "SP"):
                self.uses["SR"].append((c_last, f"{name} shift"))
                self.uses["EXPONENT"].append((c_last, f"{name} shift"))
        self.uses["EXPONENT"].append((self.recip_start, "reciprocal exponent"))
        self.uses["MVALUE"].append((self.recip_start, "reciprocal m"))
        for field in wb_fields:
            self.uses[field].append((self.wb_req, "write-back"))
        for k in range(HORIZONS):
            load = self.out_start + k - 1
            self.uses[f"HAT{k + 1}"].append((load, "prediction"))
            self.uses["LINK"].append((load, "prediction"))
            self.uses["HORIZON"].append((load, "prediction"))

        self.capture = {}
        for name, spec in SUMS.items():
            if spec["result"]:
                unit, _ = self.placement[name]
                self.capture[spec["result"]] = (self.last[name] + RESULT_READY - 1, unit)

    def first_depth(self, field):
        """first depth at which the field is held in a context register"""
        F = self.frame
        if field in BUS_FIELDS:
            return 1
        if field in ISSUE_FIELDS:
            return 0
        if field in RECIP_FIELDS:
            return (self.recip_start + RECIP_READY + 1) // F
        if field in self.capture:
            return (self.capture[field][0] + 1) // F
        return None

    def last_depth(self, field):
        uses = self.uses.get(field, [])
        if field in ("RH", "NONE") or not uses:
            return -1
        last = max(cycle for cycle, _ in uses) // self.frame
        if self.first_depth(field) > last:
            return -1
        return last

    def check(self):
        """refuse a table that uses an operand early or a resource twice"""
        F = self.frame
        problems = []
        if F - 1 < READ_READY:
            problems.append(f"frame {F} ends before the read registers are valid")

        placed = sum(len(cycles) for _, cycles in self.placement.values())
        if set(self.placement) != set(SUMS):
            missing = sorted(set(SUMS) - set(self.placement))
            extra = sorted(set(self.placement) - set(SUMS))
            problems.append(f"sums missing {missing} or unknown {extra}")
        if placed != PRODUCTS:
            problems.append(f"{placed} products placed, {PRODUCTS} expected")

        slots = {}
        for name, (unit, cycles) in sorted(self.placement.items()):
            if not 0 <= unit < self.num_mac:
                problems.append(f"{name} on unit {unit}, which does not exist")
            if len(cycles) != len(SUMS.get(name, {"terms": []})["terms"]):
                problems.append(f"{name} has {len(cycles)} terms placed")
                continue
            if min(cycles) < 0:
                problems.append(f"{name} placed before the issue cycle")
            if sorted(cycles) != list(range(min(cycles), min(cycles) + len(cycles))):
                problems.append(f"{name} terms are not in consecutive cycles: {cycles}")
            for term, cycle in enumerate(cycles):
                key = (unit, cycle % F)
                if key in slots:
                    problems.append(f"unit {unit} frame cycle {cycle % F} used twice: "
                                    f"{slots[key]} and {name} term {term}")
                slots[key] = f"{name} term {term}"
        if problems:
            raise ScheduleError("\n".join(problems))

        for field, uses in self.uses.items():
            for cycle, what in uses:
                if field == "NONE":
                    continue
                if cycle < self.ready[field]:
                    problems.append(f"{what} uses {field} in chain cycle {cycle}, "
                                    f"usable from {self.ready[field]}")
        # the reciprocal holds its result until the next link's result
        for cycle, what in self.uses["RH"]:
            if cycle > self.recip_start + RECIP_READY + F - 1:
                problems.append(f"{what} uses RH in chain cycle {cycle}, "
                                f"after the next link's result replaces it")
        if HORIZONS > F:
            problems.append(f"output window of {HORIZONS} beats does not fit a frame of {F}")
        for edge in (self.state_write, self.history_write):
            if edge % F == 0:
                problems.append(f"write edge at chain cycle {edge} meets the read edge")
        if self.depth > MAX_DEPTH:
            problems.append(f"{self.depth} links in flight, the table holds {MAX_DEPTH}")
        if problems:
            raise ScheduleError("\n".join(problems))

    def to_json(self):
        return {"num_mac": self.num_mac,
                "sums": {name: {"unit": unit, "cycles": cycles}
                         for name, (unit, cycles) in self.placement.items()}}

    @staticmethod
    def from_json(data):
        placement = {name: (entry["unit"], list(entry["cycles"]))
                     for name, entry in data["sums"].items()}
        return Schedule(data["num_mac"], placement)


def term_order(name, ready):
    """terms in the order that lets the sum start earliest, latest-ready term last"""
    terms = SUMS[name]["terms"]
    need = [max(ready.get(a, 0), ready.get(b, 0)) for a, b, _ in terms]
    order = sorted(range(len(terms)), key=lambda k: (need[k], k))
    start = max(need[k] - position for position, k in enumerate(order))
    return order, start


def initial_ready():
    ready = {field: READ_READY for field in BUS_FIELDS}
    ready.update({field: 1 for field in ISSUE_FIELDS})
    return ready


def settle(name, begin, ready):
    """record a sum's result once its last term is placed"""
    n = len(SUMS[name]["terms"])
    result = SUMS[name]["result"]
    if result:
        ready[result] = begin + n - 1 + RESULT_READY
    if name == "Q":
        ready["RH"] = begin + n - 1 + RECIP_START + RECIP_READY


# sums on the path to the predictions, placed by the search; the X sums fill the holes
CRITICAL = (["PM0", "PM1", "PM2", "PM3", "Q", "ERROR", "KM0", "KM1", "KM2", "KM3",
             "WN0", "WN1", "WN2", "WN3", "HAT1", "HAT2", "HAT3", "HAT4"])
UPDATES = [f"X{i}{j}" for i, j in ENTRIES]


def build(num_mac, state, relative):
    """placement from (unit, start) per critical sum; returns (conflicts, placement)"""
    F = frame_of(num_mac)
    ready = initial_ready()
    used = {}
    conflicts = 0
    placement = {}
    for name in CRITICAL:
        unit, begin = state[name]
        term_sequence, start = term_order(name, ready)
        if relative:
            begin += start
        elif begin < start:
            conflicts += start - begin
        cycles = [0] * len(term_sequence)
        for position, k in enumerate(term_sequence):
            cycles[k] = begin + position
            slot = (unit, (begin + position) % F)
            used[slot] = used.get(slot, 0) + 1
        placement[name] = (unit, cycles)
        settle(name, begin, ready)
    conflicts += sum(count - 1 for count in used.values())
    window = max(placement["Q"][1]) + RECIP_START + RECIP_READY + F - 1
    conflicts += sum(max(0, placement[f"KM{i}"][1][0] - window) for i in range(4))

    for name in UPDATES:
        _, start = term_order(name, ready)
        free = [(cycle, unit) for cycle in range(start, start + F) for unit in range(num_mac)
                if (unit, cycle % F) not in used]
        if not free:
            conflicts += 1
            placement[name] = (0, [start])
            continue
        cycle, unit = free[0]
        used[(unit, cycle % F)] = 1
        placement[name] = (unit, [cycle])
    return conflicts, placement


def anneal(num_mac, iterations, seed, relative):
    """simulated annealing over unit and start of the critical sums"""
    rng = random.Random(seed)
    ready = initial_ready()
    state = {}
    for name in CRITICAL:
        _, start = term_order(name, ready)
        state[name] = (rng.randrange(num_mac), 0 if relative else start)
        settle(name, start, ready)

    def cost(state):
        conflicts, placement = build(num_mac, state, relative)
        schedule = Schedule(num_mac, placement)
        return conflicts * 100 + schedule.chain * 4 + schedule.link_done, conflicts, placement

    current, _, _ = cost(state)
    best = None
    for step in range(iterations):
        temperature = 30.0 * (0.02 / 30.0) ** (step / iterations)
        name = rng.choice(CRITICAL)
        old = state[name]
        move = rng.random()
        if move < 0.4:
            state[name] = (rng.randrange(num_mac), old[1])
        elif move < 0.8:
            state[name] = (old[0], max(0, old[1] + rng.choice((-2, -1, 1, 2, 3))))
        else:
            state[name] = (rng.randrange(num_mac), max(0, old[1] + rng.choice((-1, 1))))
        value, conflicts, placement = cost(state)
        if value <= current or rng.random() < math.exp((current - value) / temperature):
            current = value
            if conflicts == 0 and (best is None or value < best[0]):
                best = (value, placement)
        else:
            state[name] = old
    return best


def search(num_mac, iterations):
    """best table over a fixed set of seeds, both with absolute and with relative starts"""
    best = None
    for seed in range(3):
        for relative in (False, True):
            found = anneal(num_mac, iterations, num_mac * 10 + seed, relative)
            if found is None:
                continue
            schedule = Schedule(num_mac, found[1])
            try:
                schedule.check()
            except ScheduleError:
                continue
            key = (schedule.chain, schedule.link_done, schedule.depth)
            if best is None or key < best[0]:
                best = (key, schedule)
    if best is None:
        raise ScheduleError(f"no table found for NUM_MAC = {num_mac}")
    return best[1]


def load_tables(path):
    data = json.loads(Path(path).read_text())
    return {int(n): Schedule.from_json(table) for n, table in data["tables"].items()}


def save_tables(schedules, path):
    lines = ['{"generated_by": "model/schedule.py --search",', ' "tables": {']
    for index, n in enumerate(NUM_MACS):
        comma = "," if index < len(NUM_MACS) - 1 else ""
        lines.append(f'  "{n}": {json.dumps(schedules[n].to_json(), sort_keys=True)}{comma}')
    lines.append(" }")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def sv_field(name):
    return "F_" + name


def sv_op(name):
    return "OP_" + name


def write_package(schedules, path):
    lines = []
    emit = lines.append
    emit("// generated by model/schedule.py, do not edit")
    emit("package csi_schedule_pkg;")
    emit("")

    def array(name, values):
        emit(f"  localparam int {name} [4] = '{{{', '.join(str(v) for v in values)}}};")

    emit("  // indexed by NUM_MAC - 3")
    figures = [
        ("FRAME", lambda s: s.frame),
        ("CHAIN", lambda s: s.chain),
        ("DEPTH", lambda s: s.depth),
        ("READ_READY", lambda s: READ_READY),
        ("WB_REQ", lambda s: s.wb_req),
        ("OUT_START", lambda s: s.out_start),
        ("STATE_WB_LATENCY", lambda s: STATE_WB_LATENCY),
        ("HISTORY_WB_LATENCY", lambda s: HISTORY_WB_LATENCY),
        ("LINK_DONE", lambda s: s.link_done),
        ("RECIP_START", lambda s: s.recip_start),
        ("Q_UNIT", lambda s: s.placement["Q"][0]),
    ]
    for name, value in figures:
        array(name, [value(schedules[n]) for n in NUM_MACS])
    emit("")

    emit("  typedef enum logic [5:0] {")
    for index, name in enumerate(FIELDS):
        emit(f"    {sv_field(name)}{',' if index < len(FIELDS) - 1 else ''}")
    emit("  } field_t;")
    emit(f"  localparam int WORD_FIELDS = {len(WORD_FIELDS)};")
    emit("")

    emit("  typedef enum logic [4:0] {")
    for index, name in enumerate(OPS + ["NOP"]):
        emit(f"    {sv_op(name)}{',' if index < len(OPS) else ''}")
    emit("  } op_t;")
    emit("")

    emit("  typedef enum logic [2:0] {")
    for index, name in enumerate(SHIFTS):
        emit(f"    SHIFT_{name}{',' if index < len(SHIFTS) - 1 else ''}")
    emit("  } shift_t;")
    emit("")

    emit("  typedef struct packed {")
    emit("    logic       valid;")
    emit("    logic       first;")
    emit("    logic       last;")
    emit("    logic [2:0] depth;")
    emit("    op_t        op;")
    emit("    logic [1:0] term;")
    emit("    field_t     a;")
    emit("    field_t     b;")
    emit("    logic       conj_a;")
    emit("    shift_t     shift;")
    emit("    logic       negate;")
    emit("    field_t     addend;")
    emit("    logic       real_only;")
    emit("  } term_t;")
    emit("")
    emit("  localparam term_t IDLE = '{op: OP_NOP, a: F_NONE, b: F_NONE, addend: F_NONE, "
         "shift: SHIFT_NONE, default: '0};")
    emit("")

    emit("  // what each unit does in each frame cycle")
    emit("  function automatic term_t term_at(int num_mac, int cycle, int unit);")
    emit("    term_t entry;")
    emit("    entry = IDLE;")
    emit("    case (num_mac)")
    for n in NUM_MACS:
        schedule = schedules[n]
        F = schedule.frame
        table = {}
        for name, (unit, cycles) in schedule.placement.items():
            spec = SUMS[name]
            for term, cycle in enumerate(cycles):
                table[(cycle % F, unit)] = (name, term, cycle, spec)
        emit(f"      {n}: begin")
        emit("        case (cycle)")
        for t in range(F):
            row = [(u, table[(t, u)]) for u in range(n) if (t, u) in table]
            if not row:
                continue
            emit(f"          {t}: begin")
            emit("            case (unit)")
            for unit, (name, term, cycle, spec) in row:
                a, b, conj = spec["terms"][term]
                cycles = schedule.placement[name][1]
                first = int(cycle == min(cycles))
                last = int(cycle == max(cycles))
                fields = [
                    "valid: 1'b1",
                    f"first: 1'b{first}",
                    f"last: 1'b{last}",
                    f"depth: 3'd{cycle // F}",
                    f"op: {sv_op(name)}",
                    f"term: 2'd{term}",
                    f"a: {sv_field(a)}",
                    f"b: {sv_field(b)}",
                    f"conj_a: 1'b{int(conj)}",
                    f"shift: SHIFT_{spec['shift']}",
                    f"negate: 1'b{int(spec['negate'])}",
                    f"addend: {sv_field(spec['addend'])}",
                    f"real_only: 1'b{int(spec['real_only'])}",
                ]
                emit(f"              {unit}: entry = '{{{', '.join(fields)}}};")
            emit("              default: ;")
            emit("            endcase")
            emit("          end")
        emit("          default: ;")
        emit("        endcase")
        emit("      end")
    emit("      default: ;")
    emit("    endcase")
    emit("    return entry;")
    emit("  endfunction")
    emit("")

    def field_function(name, comment, value, default):
        emit(f"  // {comment}")
        emit(f"  function automatic int {name}(int num_mac, field_t field);")
        emit("    case (num_mac)")
        for n in NUM_MACS:
            schedule = schedules[n]
            emit(f"      {n}: begin")
            emit("        case (field)")
            for field in FIELDS:
                v = value(schedule, field)
                if v is not None and v != default:
                    emit(f"          {sv_field(field)}: return {v};")
            emit(f"          default: return {default};")
            emit("        endcase")
            emit("      end")
        emit(f"      default: return {default};")
        emit("    endcase")
        emit("  endfunction")
        emit("")

    field_function("first_depth", "first depth holding the field, -1 if never held",
                   lambda s, f: s.first_depth(f) if s.last_depth(f) >= 0 else -1, -1)
    field_function("last_depth", "last depth holding the field, -1 if never held",
                   lambda s, f: s.last_depth(f), -1)
    field_function("capture_cycle",
                   "chain cycle at whose end a sum result is captured, -1 if not a sum result",
                   lambda s, f: s.capture[f][0] if f in s.capture else None, -1)
    field_function("capture_unit", "unit whose result is captured",
                   lambda s, f: s.capture[f][1] if f in s.capture else None, 0)

    emit("  function automatic bit held(int num_mac, int depth, field_t field);")
    emit("    return first_depth(num_mac, field) >= 0 && depth >= first_depth(num_mac, field)")
    emit("           && depth <= last_depth(num_mac, field);")
    emit("  endfunction")
    emit("")
    emit("endpackage")
    Path(path).write_text("\n".join(lines) + "\n")


def report(schedule):
    s = schedule
    return (f"NUM_MAC {s.num_mac}: F {s.frame}  CHAIN {s.chain}  D {s.depth}  "
            f"READ_READY {READ_READY}  reciprocal {s.recip_start}  WB_REQ {s.wb_req}  "
            f"state write {s.state_write}  history write {s.history_write}  "
            f"LINK_DONE {s.link_done}  OUT_START {s.out_start}  sweep about {s.sweep} cycles")


def listing(schedule):
    F = schedule.frame
    lines = [f"chain cycles of NUM_MAC {schedule.num_mac}"]
    for name, (unit, cycles) in sorted(schedule.placement.items(), key=lambda x: min(x[1][1])):
        lines.append(f"  {name:6s} unit {unit}  cycles {min(cycles)}..{max(cycles)}"
                     f"  frame {min(cycles) % F}..{max(cycles) % F}")
    return "\n".join(lines)


def main():
    here = Path(__file__).resolve().parent
    parser = argparse.ArgumentParser(description="modulo schedule of the MAC array")
    parser.add_argument("--tables", default=str(here / "schedule_tables.json"))
    parser.add_argument("--package", default=str(here.parent / "rtl" / "csi_schedule_pkg.sv"))
    parser.add_argument("--search", action="store_true",
                        help="search new tables and rewrite the tables file")
    parser.add_argument("--iterations", type=int, default=60000)
    parser.add_argument("--check", metavar="TABLES", help="check a tables file and stop")
    parser.add_argument("--list", action="store_true", help="print every sum's placement")
    args = parser.parse_args()

    try:
        if args.search:
            schedules = {n: search(n, args.iterations) for n in NUM_MACS}
        else:
            schedules = load_tables(args.check or args.tables)
        for n in sorted(schedules):
            schedules[n].check()
    except ScheduleError as error:
        print(f"schedule: table refused\n{error}", file=sys.stderr)
        return 1

    for n in sorted(schedules):
        print(report(schedules[n]))
        if args.list:
            print(listing(schedules[n]))
    if args.check:
        return 0
    if args.search:
        save_tables(schedules, args.tables)
    write_package(schedules, args.package)
    return 0


if __name__ == "__main__":
    sys.exit(main())
