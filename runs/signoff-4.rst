Sign-off 4, failed on the RTL check
===================================

``make signoff`` ran at commit e695129 with an empty build folder, after the assertions behind the mutant survivors, the two new stimulus cases and the stand-alone hand-off constraints had landed. Synthesis, the layout and the views came out the same as sign-off 3's (same netlist and DEF), and the views passed their check. The run took 22 minutes.

The verdict was SIGNOFF FAIL: 28 checks passed, mutants stayed open at 25 of 30, and the rtl check failed before it compared anything::

    ERROR rtl          0 of 1 items passed, 59 s
            error run: read_slang: yosys exited with 1: ERROR: Design elaboration failed; ...
    rtl/mac_array.sv:597:38: error: hierarchical reference across preserved module boundary

The rtl check reads the RTL with module boundaries kept. The new assertion that a unit's sums are unbroken read ``combine_valid``, ``combine_first`` and ``combine_last`` inside each ``mac_unit`` from ``mac_array``, and its condition sat outside the assertion, so ignoring assertions did not remove the reference. The synthesis front end and Verilator flatten the design and accepted it, which is why the testbench, lint and synthesis passed.

The fix (commit 173a2fe) states the same property on the unit's select signals in ``mac_array`` (``term_valid``, ``term_first``, ``term_last``), which the combine stage follows three cycles later. The RTL check then passed on this run's netlist (``signoff run --only rtl``), the twelve runs passed, and the assertion still fired on a copy of the RTL with a gap cut into unit 1's sums. Because ``make signoff`` stops when the sign-off command fails, the project's own checks did not run in this run; they ran in release-1.0.

Every figure equals sign-off 3's: setup +23.1 ps at SS, hold +7.5 ps at FF, power 29.8 mW, both goals met (sweep 3,911 cycles, die area 29,916 um2). The summary lines are in signoff-4.txt.
