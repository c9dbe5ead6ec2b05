#!/usr/bin/env python3
"""Proofs that three mutant survivors change nothing within the reachable range."""
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# the narrowing's rounding function, as written in the MAC unit
ROUND_SPLIT = re.compile(r"  function automatic logic \[17:0\] round_split\(.*?endfunction", re.S)
MASK_LINE = "low_mask[k] = (k + 1 < 32'(amount));"

# sticky mask bit 30 stuck at 0 (17), and shift bit 4 inverted in the compare of mask bit 41 (19)
ROUND_MUTANTS = {
    "m17": "low_mask[k] = (k == 30) ? 1'b0 : (k + 1 < 32'(amount));",
    "m19": "low_mask[k] = (k == 41) ? (k + 1 < 32'(amount ^ 6'd16)) : (k + 1 < 32'(amount));",
}

# the magnitude OR of the renormalization
MAGNITUDE = "16'(-parts_in[part])"


def round_split_module(rtl, largest):
    match = ROUND_SPLIT.search(rtl)
    if not match or MASK_LINE not in match.group(0):
        sys.exit("prove: round_split or its mask line not found in rtl/mac_unit.sv")
    original = match.group(0)
    functions = [original]
    checks = []
    for name, line in ROUND_MUTANTS.items():
        functions.append(original.replace("round_split(", f"round_split_{name}(").replace(MASK_LINE, line))
        checks.append(f"      assert (round_split(value, amount) == round_split_{name}(value, amount));")
    bound = f"amount <= 6'd{largest}" if largest is not None else "1'b1"
    return "\n".join([
        "module round_split_pair (",
        "  input logic signed [39:0] value,",
        "  input logic [5:0]         amount",
        ");",
        *functions,
        "  always_comb begin",
        f"    if ({bound}) begin",
        *checks,
        "    end",
        "  end",
        "endmodule",
        "",
    ])


def renorm_modules(rtl, part, bit):
    if rtl.count(MAGNITUDE) != 1:
        sys.exit("prove: the magnitude OR was not found once in rtl/p_renorm.sv")
    forced = f"(16'(-parts_in[part]) | 16'(part == {part} ? 16'd{1 << bit} : 16'd0))"
    mutant = rtl.replace("module p_renorm (", "module p_renorm_mutant (").replace(MAGNITUDE, forced)
    pair = """module p_renorm_pair (
  input logic         clk,
  input logic         rst_n,
  input logic         start,
  input logic [319:0] y,
  input logic [4:0]   exponent,
  input logic         invalid
);
  logic         done_a, done_b;
  logic [319:0] m_a, m_b;
  logic [4:0]   e_a, e_b;

  p_renorm u_a (.clk, .rst_n, .scan_en(1'b0), .start, .y, .exponent, .invalid, .done(done_a), .m_out(m_a), .e_out(e_a));
  p_renorm_mutant u_b (.clk, .rst_n, .scan_en(1'b0), .start, .y, .exponent, .invalid, .done(done_b), .m_out(m_b),
                       .e_out(e_b));

  always_comb begin
    assert (done_a == done_b);
    assert (m_a == m_b);
    assert (e_a == e_b);
  end
endmodule
"""
    return mutant, pair


def run_proof(work, name, files, top, depth, modules=(), multiclock=False, engine="smtbmc z3"):
    folder = work / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for file_name, text in files.items():
        (folder / file_name).write_text(text)
    reads = " ".join(files)
    options = ["mode prove", f"depth {depth}"] + (["multiclock on"] if multiclock else [])
    (folder / "proof.sby").write_text("\n".join([
        "[options]", *options, "",
        "[engines]", engine, "",
        "[script]", f"read_slang {reads} --top {top}", f"hierarchy -top {top}",
        # the units' own assertions hold only for the block's operands, so the pair proves equality alone
        # (the reader flattens the pair, so they are found by their source file)
        f"chformal -remove t:$check {' '.join(f'a:src={name}.sv*' for name in modules)} {'%u ' * (len(modules) - 1)}%i"
        if modules else "",
        f"prep -top {top}",
        # both copies start from zeros, as the mutant analysis does
        "memory_map", "setundef -zero -init", "",
        "[files]", *files, "",
    ]))
    result = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True, text=True, timeout=1800)
    (folder / "sby.log").write_text(result.stdout + result.stderr)
    if "DONE (PASS" in result.stdout:
        return "pass"
    if "DONE (FAIL" in result.stdout:
        return "fail"
    return "error"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "mutant_proofs")
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    mac_unit = (ROOT / "rtl" / "mac_unit.sv").read_text()
    renorm = (ROOT / "rtl" / "p_renorm.sv").read_text()
    mutant, pair = renorm_modules(renorm, 17, 0)
    live_mutant, live_pair = renorm_modules(renorm, 17, 12)
    # The first stage loads through a clock gate from release 1.7, so the pair runs with the gate's cell model and
    # a free clock. A held stage can differ between the copies in states that induction starts from, which
    # k-induction did not rule out at depth 8 in 15 minutes; property-directed reachability finds the invariant.
    gate = {"clock_gate.sv": (ROOT / "rtl" / "clock_gate.sv").read_text(),
            "ICGx1_ASAP7_75t_L.sv": (ROOT / "sim" / "ICGx1_ASAP7_75t_L.sv").read_text()}

    # each proof with the result it must give: the bounded and real cases pass, and the
    # unbounded shift and a live change must fail, which shows that each proof can fail
    proofs = [
        ("sticky mask, shifts up to 30 (17, 19)", "round_split_bounded",
         {"round_split_pair.sv": round_split_module(mac_unit, 30)}, "round_split_pair", 1, "pass"),
        ("sticky mask, every shift (17, 19)", "round_split_any",
         {"round_split_pair.sv": round_split_module(mac_unit, None)}, "round_split_pair", 1, "fail"),
        ("magnitude OR, bit 0 of part 17 (22)", "renorm_bit0",
         {"p_renorm.sv": renorm, "p_renorm_mutant.sv": mutant, "p_renorm_pair.sv": pair, **gate}, "p_renorm_pair", 8,
         "pass"),
        ("magnitude OR, bit 12 of part 17 (live)", "renorm_bit12",
         {"p_renorm.sv": renorm, "p_renorm_mutant.sv": live_mutant, "p_renorm_pair.sv": live_pair, **gate}, "p_renorm_pair",
         8, "fail"),
    ]
    misses = []
    for title, name, files, top, depth, wanted in proofs:
        modules = ("p_renorm", "p_renorm_mutant") if top == "p_renorm_pair" else ()
        verdict = run_proof(args.work, name, files, top, depth, modules, multiclock=bool(modules),
                            engine="abc pdr" if modules else "smtbmc z3")
        print(f"{title:45s} {verdict:6s} (must {wanted})")
        if verdict != wanted:
            misses.append(name)
    if misses:
        print(f"MUTANT PROOFS FAIL: {' '.join(misses)}; logs in {args.work}")
        return 1
    print("MUTANT PROOFS PASS: mutants 17 and 19 change no narrowing with shifts up to 30, and mutant 22 no output of the renormalization")
    return 0


if __name__ == "__main__":
    sys.exit(main())
