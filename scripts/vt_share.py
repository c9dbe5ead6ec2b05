#!/usr/bin/env python3
import argparse
import os
import re
import sys

LIMIT_PCT = 28.0

CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(L|SL|R)$")
MACRO = re.compile(r"^fakeram7_\w+$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
DECLARATIONS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def fail(message):
    print(f"VT SHARE FAIL: {message}")
    sys.exit(1)


def default_netlist():
    for name in ("7_final.v", "4_place.v"):
        path = os.path.join("build", "pnr", name)
        if os.path.exists(path):
            return path
    return os.path.join("build", "pnr", "7_final.v")


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells in a netlist")
    parser.add_argument("netlist", nargs="?", default=default_netlist())
    args = parser.parse_args()

    if not os.path.exists(args.netlist):
        fail(f"missing netlist {args.netlist}")
    with open(args.netlist) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    # one statement per instance or declaration
    counts = {"L": 0, "SL": 0, "R": 0}
    macros = physical = modules = 0
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in DECLARATIONS:
            modules += words[0] == "module"
            if words[0] == "endmodule" and len(words) > 1:
                words = words[1:]
            else:
                continue
        master = words[0]
        if MACRO.match(master):
            macros += 1
            continue
        match = CELL.match(master)
        if not match or len(words) < 3 or "(" not in statement:
            fail(f"unparsed statement '{' '.join(words)[:80]}'")
        if PHYSICAL_ONLY.match(master):
            physical += 1
            continue
        counts[match.group(1)] += 1

    if modules != 1:
        fail(f"expected one flat module, found {modules}")
    total = sum(counts.values())
    if total == 0:
        fail(f"no standard cells in {args.netlist}")
    share = 100.0 * counts["SL"] / total

    print(f"netlist {args.netlist}")
    for tag in ("L", "SL", "R"):
        print(f"{VT_NAMES[tag]:5s} {counts[tag]:7d}  {100.0 * counts[tag] / total:5.1f}%")
    print(f"counted {total} standard cells; {physical} tap, fill and decap cells and {macros} macros not counted")
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"VT SHARE {verdict}: SLVT {share:.2f}% of {total} cells (limit {LIMIT_PCT:.0f}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
