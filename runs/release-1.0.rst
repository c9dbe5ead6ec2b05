Release 1.0, from an empty build folder
=======================================

``make signoff`` ran at commit 22adb55 with an empty build folder: synthesis, the whole flow to GDS, the hand-off views and their check, the whole sign-off in both modes at SS, TT and FF, and the project's own checks, in 26 minutes. Since sign-off 3 the locked limits gained the outline as a goal, the RTL gained assertions only, the testbench reads two more cases in existing runs, and the views step writes stand-alone constraints and checks every delivered file.

The synthesized netlist (47,898 cells) and the routed layout came out the same as sign-off 3's, so every layout figure repeats. The verdict was SIGNOFF OPEN with 29 checks passed, both goals met, the record within its band, and only mutants open: 25 of 30 caught, with the same draw and the same five survivors. Sign-off 4 at commit e695129 had failed the rtl check on an assertion's hierarchical reference, which commit 173a2fe removed (signoff-4.rst). Sign-off 5 at 173a2fe gave this same result, but the project's unit tests failed on two assertions placed inside the units, which commit 22adb55 moved into the MAC array (signoff-5.rst).

====================================  =====================  =====================
figure                                sign-off 3             release-1.0
====================================  =====================  =====================
verdict                               SIGNOFF OPEN           SIGNOFF OPEN
setup slack, SS, func                 +23.1 ps               +23.1 ps
hold slack, FF, func and shift        +7.5 ps                +7.5 ps
mean clock arrival, SS / TT / FF      268 / 200 / 161 ps     268 / 200 / 161 ps
insertion delay, SS (own check)       299.9 ps               299.9 ps
skew, SS / TT / FF (own check)        24.2 / 17.5 / 15.8 ps  24.2 / 17.5 / 15.8 ps
port registers from the mean, SS      7.2 ps                 7.2 ps
static drop, VSS / VDD                0.67% / 0.58%          0.67% / 0.58%
SLVT share                            10.4%                  10.4%
accumulate loops, worst               +39.8 ps               +39.8 ps
power, workload at TT                 29.8 mW                29.8 mW
utilization                           54.18%                 54.18%
goal: 256-link sweep (at most 4,096)  3,911 cycles           3,911 cycles
goal: die area (at most 29,917 um2)   not a goal             29,916 um2
line and branch coverage              98.1% / 95.5%          98.2% / 95.9%
mutants, all / control                25 of 30 / 17 of 20    25 of 30 / 17 of 20
bench, all twelve runs                112,451 cycles         155,999 cycles
view check                            LEF and Liberty        every delivered file
====================================  =====================  =====================

Coverage rose because the shift and occupancy cases reach more of the narrowing and the interlock. The bench runs about 40% more cycles and still takes under 2 s in the sign-off's simulator. The summary lines::

    SIGNOFF OPEN csi_predictor (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, faults
    figures: bench_sweep_cycles=3911 ... die_area_um2=29916 core_area_um2=28436 cell_area_um2=8328.6 ... power_mw=29.794 period_ns=1.111 setup_slack_ns=0.023125 hold_slack_ns=0.007544
    PASS  goals        2 of 2 items passed, 0 s
    VIEWS PASS: every view reads no other file, the constraints keep the layout's port slacks, and abstract, layout, netlist, parasitics, feeds and views at ff, tt, ss agree on 107 port bits

The project's own checks all passed: every chain shifts (8 of 1,204), no unknown control output after reset, utilization 54.18% at 1.171:1, insertion 299.9/223.8/181.6 ps and skew 24.2/17.5/15.8 ps at SS/TT/FF with port registers within 7.9 ps of the mean, SLVT 10.4%, and the accumulate loops at +39.8 ps with all 320 bits one register deep (acc-loop.rst). The full summary is in release-1.0.txt.

The one open item is the mutant score. The survivors change logic whose result reaches no output, the RTL now asserts the claims on which each argument rests (none fired in any run), and three stimulus attempts did not reach them (mutants.rst). Because an item is open, ``signoff run --release`` was not run.

Weaknesses found along the way, none of which fails a check: the output buffer is placed at the south middle of the die rather than beside its east pins, which its port budgets absorb (output setup +181 ps at SS); ``make signoff`` does not run the project's tests, so a commit can pass it while CI fails (signoff-5.rst); and flow/views_sdc.tcl and scripts/check_views_timing.tcl repeat a 17-line port-slack procedure.
