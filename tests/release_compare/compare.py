#!/usr/bin/env python3
"""Port traces of a release's testbench runs on that release's RTL and on the current RTL."""
import argparse
import io
import json
import re
import shlex
import shutil
import subprocess
import sys
import tarfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
# release name, commit, whether its RTL knows the restart word (field code 4), and whether it clamps m
RELEASES = {"1.7": ("ebd52772c9e8eb5063de2bb0b8130d8b2b74b04e", True, True),
            "1.5": ("5df49c60a8b64a229861087168c225a140f0db6f", True, True),
            "1.4": ("0d553d1f0dffeee3a3c9a9bdb9a8e57fa5cf1e59", True, True),
            "1.3": ("9f0152145205b7a3313ce46dacebad050a09f281", True, True),
            "1.2": ("1466a5976b6b82bc97ef99fda84e5ed75457324f", True, True),
            "1.1": ("ce61fcd59b019a881b4aec378342e3de75920c68", True, False),
            "1.0": ("22adb55fd3c849101991f8c4d3e14518986ea7d2", False, False)}
# release 1.7 is the partner of csi_predictor_fast and runs only when named
DEFAULT_RELEASES = ["1.5", "1.4", "1.3", "1.2", "1.1", "1.0"]
TRACE = ROOT / "tests" / "release_compare" / "stream_trace.sv"
CLOCK_GATE_MODEL = "sim/ICGx1_ASAP7_75t_L.sv"
SIM_MODELS = [CLOCK_GATE_MODEL, "sim/fakeram7_256x32.sv", "sim/fakeram7_256x256.sv"]
M_FIELD = 1
M_RANGE = range(3, 8)
RESTART_FIELD = 4
TRACE_LINE = re.compile(r"(\d+) ([01]) [01xz] ([01xz]) [0-9a-fxz] [0-9a-fxz]{2} [0-9a-fxz]{8} ([01xz]) ([01xz]) "
                        r"([0-9a-fxz]{8} [0-9a-fxz]{2} [0-9a-fxz])", re.IGNORECASE)

# compiles and runs a testbench; the make include passes the team's simulator instead
VERILATOR = ("sh -c 'verilator --binary --timing --assert -Wno-fatal -O2 -j 4 --top-module {top} -f {files} "
             "--Mdir obj -o run > /dev/null && obj/run \"$@\"' sh")


def release_tree(commit, folder):
    shutil.rmtree(folder, ignore_errors=True)
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", commit, "rtl", "sim", "tb", "tests/cases",
                              "design.json"], capture_output=True, check=True).stdout
    with tarfile.open(fileobj=io.BytesIO(archive)) as tar:
        tar.extractall(folder)


def m_out_of_range(field, value):
    return field == M_FIELD and value not in M_RANGE


def filter_case(source, target):
    # a word removed from the beats of a reset mark shortens the mark, so the reset still follows the same beat
    lines = source.read_text().split()
    kept = []
    mark = None
    removed = 0
    for line in lines[1:]:
        word = int(line, 16)
        if word >> 42 & 1:
            mark = len(kept)
            kept.append(word)
            continue
        if word >> 40 & 3 == 1 and m_out_of_range(word >> 16 & 0xFFFF, word & 0xFFFF):
            removed += 1
            if mark is not None and len(kept) - mark <= kept[mark] >> 32 & 0xFF:
                kept[mark] -= 1 << 32
            continue
        kept.append(word)
    target.write_text("".join(f"{value:011x}\n" for value in [len(kept), *kept]))
    return removed


def filter_cases(source, target):
    target.mkdir(parents=True, exist_ok=True)
    removed = {}
    for path in sorted(source.glob("*.hex")):
        if path.name.endswith(".in.hex"):
            removed[path.name[:-len(".in.hex")]] = filter_case(path, target / path.name)
        else:
            (target / path.name).write_text(path.read_text())
    return removed


def run(simulator, folder, sources, words, trace, cases):
    folder.mkdir(parents=True, exist_ok=True)
    files = folder / "files.f"
    files.write_text("".join(f"{path}\n" for path in sources))
    command = (shlex.split(simulator.format(files=files, top="csi_predictor_tb")) + words
               + [f"+trace={trace}", f"+cases={cases}", "+period_ns=1.111"])
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=1800)
    passed = result.returncode == 0 and "BENCH PASS" in result.stdout and "BENCH FAIL" not in result.stdout
    return passed, result.stdout + result.stderr


def cases_read(output):
    return [line.split()[1].rstrip(":") for line in output.splitlines() if line.startswith("case ")]


def words_taken(trace):
    """Configuration words taken at the input, as (field code, value)."""
    found = []
    for line in trace:
        fields = line.split()
        core_rst_n, in_valid, in_ready, in_type, data = fields[1], fields[2], fields[3], fields[4], fields[6]
        if core_rst_n == "1" and in_valid == "1" and in_ready == "1" and in_type == "1":
            found.append((int(data, 16) >> 16, int(data, 16) & 0xFFFF))
    return found


def beats(trace):
    return [line.split()[9:] for line in trace if line.split()[7:9] == ["1", "1"]]


def corrupt(trace, number):
    """flips bit 0 of out_data in output beat NUMBER (from 1) and returns its cycle, or None"""
    seen = 0
    for index, line in enumerate(trace):
        fields = line.split()
        if fields[7:9] == ["1", "1"]:
            seen += 1
            if seen == number:
                fields[9] = fields[9][:-1] + f"{int(fields[9][-1], 16) ^ 1:x}"
                trace[index] = " ".join(fields)
                return index
    return None


def parse_trace(trace, name):
    """(core_rst_n, in_ready, out_valid, out_ready, beat) at every cycle"""
    cycles = []
    for number, line in enumerate(trace):
        match = TRACE_LINE.fullmatch(line)
        if not match or int(match[1]) != number:
            raise ValueError(f"line {number + 1} of the {name} RTL's trace not read ({line!r})")
        cycles.append(match.groups()[1:])
    if not cycles or cycles[0][0] != "0":
        raise ValueError(f"the {name} RTL's trace does not start in reset")
    return cycles


def segments(cycles):
    """output beats between resets, each as (cycles since the reset ended, out_data out_link out_horizon)"""
    found = [[]]
    released = len(cycles)
    for index in range(1, len(cycles)):
        reset, _, valid, ready, beat = cycles[index]
        previous = cycles[index - 1][0]

        # the first edge that samples a reset can still take a beat, which belongs to the segment before
        if valid == "1" and ready == "1":
            found[-1].append((index - released, beat))
        if reset == "0" and previous == "1":
            found.append([])
        elif reset == "1" and previous == "0":
            released = index
    return found


def first_difference(old, new):
    return next((n for n, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))


def compare_beats(old, new):
    """problems, beat counts, and latency and in_ready figures of two parsed traces"""
    problems = []
    old_segments, new_segments = segments(old), segments(new)
    if len(old_segments) != len(new_segments):
        problems.append(f"{len(old_segments) - 1} resets after the first on the release RTL, "
                        f"{len(new_segments) - 1} on the current RTL")

    # the current RTL may let fewer beats leave before the first mid-traffic reset
    pairs = list(zip(old_segments, new_segments))
    for number, (old_beats, new_beats) in enumerate(pairs, 1):
        old_values = [beat for _, beat in old_beats]
        new_values = [beat for _, beat in new_beats]
        first = first_difference(old_values, new_values)
        if number == 1 and len(pairs) > 1:
            if first < len(new_values):
                problems.append(f"segment 1: the current RTL's {len(new_values)} beats are no prefix of the "
                                f"release's {len(old_values)} (from beat {first + 1})")
        elif first < max(len(old_values), len(new_values)):
            problems.append(f"segment {number}: beats differ from beat {first + 1} "
                            f"({len(old_values)} and {len(new_values)} beats)")

    if len(pairs) == 1:
        result = f"{len(old_segments[0])} and {len(new_segments[0])} output beats"
    else:
        counts = ", ".join(f"{len(a)} and {len(b)}" for a, b in pairs)
        result = f"output beats by segment {counts}"

    # latency and in_ready figures
    firsts = [f"{b[0][0] - a[0][0]:+d}" if a and b else "none" for a, b in pairs]
    if len(firsts) == 1:
        firsts = f"{firsts[0]} after the reset"
    elif len(set(firsts)) == 1:
        firsts = f"{firsts[0]} after each of the {len(firsts)} resets"
    else:
        firsts = f"{', '.join(firsts)} after the {len(firsts)} resets"
    delays = [b[0] - a[0] for old_beats, new_beats in pairs for a, b in zip(old_beats, new_beats)]
    if delays:
        spread = (f"{len(delays)} matched beats {min(delays):+d} to {max(delays):+d} cycles, "
                  f"mean {sum(delays) / len(delays):+.2f}")
    else:
        spread = "no matched beats"
    differing = sum(a[1] != b[1] for a, b in zip(old, new))
    old_high = sum(cycle[1] == "1" for cycle in old)
    new_high = sum(cycle[1] == "1" for cycle in new)
    figures = (f"latency: first beat {firsts}, {spread}; in_ready differs in {differing} cycles, "
               f"high in {old_high} and {new_high} ({len(old)} and {len(new)} cycles)")
    return problems, result, figures


def current_sources(path):
    """the RTL files and simulation models that a design description names, relative to the tree's top"""
    try:
        design = json.loads(path.read_text())
        files = design["files"]
        macros = design["macros"]
    except (OSError, ValueError, KeyError) as error:
        raise RuntimeError(f"{path}: no files and macros read ({error})")
    # only the models of the macros that the description names, so that a stray macro fails to elaborate
    sources = [ROOT / name for name in files + [CLOCK_GATE_MODEL] + [f"sim/{macro}.sv" for macro in macros]]
    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        raise RuntimeError(f"{path}: missing {' '.join(missing)}")
    return sources


def compare_release(release, current, args):
    commit, knows_restart, clamps = RELEASES[release]
    work = args.work.resolve() / f"release-{release}"
    old = work / "release"
    release_tree(commit, old)
    old_design = json.loads((old / "design.json").read_text())
    bench = [old / name for name in old_design["bench"]["files"]]
    designs = {"release": [old / name for name in old_design["files"]] + [old / name for name in SIM_MODELS],
               "current": current}
    runs = old_design["bench"]["plusargs"]
    if not runs:
        print(f"FAIL  release {release}: its design.json lists no testbench runs")
        return 1, 0

    # the same cases go to both RTLs
    if args.unfiltered or clamps:
        cases = old / "tests" / "cases"
        removed = {}
        print(f"release {release} ({commit[:7]}) against {args.design}: its cases as they are, from {cases}")
    else:
        cases = work / "cases_filtered"
        removed = filter_cases(old / "tests" / "cases", cases)
        listed = ", ".join(f"{name} {count}" for name, count in removed.items() if count) or "none"
        print(f"release {release} ({commit[:7]}) against {args.design}: m words out of range removed from its cases "
              f"({listed}), filtered copies in {cases}")

    failures = 0
    for index, words in enumerate(runs):
        traces = {}
        verdicts = {}
        read = []
        for name, rtl in designs.items():
            folder = work / name
            trace = folder / f"trace{index}.txt"
            log = folder / f"run{index}.log"
            trace.unlink(missing_ok=True)
            passed, output = run(args.simulator, folder, [TRACE, *rtl, *bench], words.split(), trace, cases)
            log.write_text(output)
            verdicts[name] = passed
            if name == "release":
                read = cases_read(output)
            if trace.exists():
                traces[name] = trace.read_text().splitlines()

        count = sum(removed.get(name, 0) for name in read)
        what = f"{release} {words}: cases {' '.join(read) or 'none'}, {count} m words removed"
        problems = [f"the bench failed on the {name} RTL (see {work / name / f'run{index}.log'})"
                    for name, passed in verdicts.items() if not passed]
        problems += [f"no trace from the {name} RTL" for name in designs if name not in traces]
        if len(traces) < 2:
            print(f"FAIL  {what}; " + "; ".join(problems))
            failures += 1
            continue

        old_trace, new_trace = traces["release"], traces["current"]
        corrupted = ""
        if args.corrupt_beat:
            cycle = corrupt(new_trace, args.corrupt_beat)
            corrupted = (f", beat {args.corrupt_beat} of the current RTL corrupted at cycle {cycle}" if cycle is not None
                         else f", fewer than {args.corrupt_beat} beats so none corrupted")
        taken = words_taken(old_trace)
        m_taken = sum(m_out_of_range(field, value) for field, value in taken)
        restarts = sum(field == RESTART_FIELD for field, _ in taken)
        if m_taken and not (args.unfiltered or clamps):
            problems.append(f"{m_taken} m words out of range taken at the input")
        equal_beats = beats(old_trace) == beats(new_trace)
        figures = ""
        if args.beats:
            try:
                found, result, figures = compare_beats(parse_trace(old_trace, "release"),
                                                       parse_trace(new_trace, "current"))
                problems += found
            except ValueError as error:
                result = str(error)
                problems.append(result)
        elif old_trace == new_trace:
            result = f"{len(old_trace)} cycles equal at every port, {len(beats(old_trace))} output beats"
        elif restarts and not knows_restart and equal_beats:
            result = (f"{restarts} restart words, which release {release} drops, so only the "
                      f"{len(beats(old_trace))} output beats are compared and are equal")
        else:
            first = next((n for n, (a, b) in enumerate(zip(old_trace, new_trace)) if a != b),
                         min(len(old_trace), len(new_trace)))
            result = (f"traces differ from cycle {first} ({len(old_trace)} and {len(new_trace)} cycles), output beats "
                      f"{'equal' if equal_beats else 'different'}, {m_taken} m words out of range taken")
            problems.append(result)
        if m_taken and (args.unfiltered or clamps):
            result += f", {m_taken} m words out of range taken"
        what += corrupted
        if problems:
            print(f"FAIL  {what}; " + "; ".join(problems))
            failures += 1
        else:
            print(f"same  {what}; {result}")
        if figures:
            print(f"      {figures}")
    return failures, len(runs)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "release_compare")
    parser.add_argument("--simulator", default=VERILATOR,
                        help="command that compiles and runs a testbench, with {files} and {top} in it")
    parser.add_argument("--release", nargs="+", choices=RELEASES, default=DEFAULT_RELEASES)
    parser.add_argument("--design", default="design.json",
                        help="design description of the current RTL, relative to the top of the tree")
    parser.add_argument("--unfiltered", action="store_true",
                        help="give both RTLs the release's cases as they are, m words out of range included")
    parser.add_argument("--beats", action="store_true",
                        help="compare output beats between resets instead of every port at every cycle")
    parser.add_argument("--corrupt-beat", type=int, metavar="N",
                        help="self-test: flip bit 0 of out_data in output beat N (from 1) of the current RTL's trace")
    args = parser.parse_args()
    if args.corrupt_beat is not None and args.corrupt_beat < 1:
        parser.error("--corrupt-beat counts beats from 1")

    try:
        current = current_sources(ROOT / args.design)
    except RuntimeError as error:
        print(f"RELEASE COMPARE FAIL: {error}")
        sys.exit(1)

    failures = 0
    total = 0
    for release in args.release:
        failed, runs = compare_release(release, current, args)
        failures += failed
        total += runs
    if failures:
        print(f"RELEASE COMPARE FAIL: {failures} of {total} runs")
        sys.exit(1)
    print(f"RELEASE COMPARE PASS: {total} runs")


if __name__ == "__main__":
    main()
