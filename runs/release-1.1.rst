Release 1.1, from an empty build folder
=======================================

Release 1.1 adds the link restart (configuration field 4) and places and routes the block again inside release 1.0's outline, pins and feed points, with 24 clusters of spare cells. ``make signoff`` ran at commit ce61fcd with an empty build folder: lint and the project's tests, synthesis, the whole flow to GDS, release 1.0's layout rebuilt from its own commit as the start of the frozen check, the hand-off views and their check, the whole sign-off in both modes at SS, TT and FF, and the project's own checks, in 26 minutes.

The verdict was SIGNOFF OPEN with 30 checks passed, both goals met, the record within its band, and only mutants open, at 25 of 30 with release 1.0's draw and survivors. The frozen check, new in this release, passed on ports, pin shapes, pin order and outline. The project's own checks passed. The view check failed on one port, as described below, so the ``make signoff`` target ended with a failure after the sign-off and the own checks had run.

Two earlier attempts are recorded in runs.rst. The first, at fbbd9d0, stopped at the view check, since ``make signoff`` then ran the sign-off only after the views passed; commit 44b20b6 lets the sign-off and the own checks run after a failed view check and fails at the end. The second, at 44b20b6, gave the same layout (the same DEF checksum in all three attempts), sign-off verdict and figures as the table below, but the own clock check failed at all three corners on the 24 spare flip-flops, whose clock pins are tied low. Commit ce61fcd leaves those out once their tie is seen.

Before and after
----------------

====================================  =========================  =========================
figure                                release-1.0 (22adb55)      release-1.1 (ce61fcd)
====================================  =========================  =========================
verdict                               SIGNOFF OPEN               SIGNOFF OPEN
checks passed                         29                         30 (frozen is now judged)
setup slack, SS, func                 +23.1 ps                   +22.8 ps
hold slack, FF, func and shift        +7.5 ps                    +7.7 ps
mean clock arrival, SS / TT / FF      268 / 200 / 161 ps         253 / 190 / 154 ps
insertion delay, SS (own check)       299.9 ps                   283.1 ps
insertion delay, TT / FF (own check)  223.8 / 181.6 ps           213.4 / 173.9 ps
skew, SS / TT / FF (own check)        24.2 / 17.5 / 15.8 ps      21.8 / 19.1 / 18.4 ps
port registers from the mean, SS      7.2 ps                     4.1 ps
static drop, VSS / VDD                0.67% / 0.58%              0.67% / 0.58%
SLVT share                            10.4%                      9.3%
accumulate loops, worst               +39.8 ps                   +55.6 ps
power, workload at TT                 29.8 mW                    29.7 mW
utilization                           54.18%                     54.30%
synthesized cells                     47,898                     48,774
goal: 256-link sweep (at most 4,096)  3,911 cycles               3,911 cycles
goal: die area (at most 29,917 um2)   29,916 um2                 29,916 um2
line and branch coverage              98.2% / 95.9%              98.2% / 96.0%
mutants, all / control                25 of 30 / 17 of 20        25 of 30 / 18 of 20
spare cell clusters                   none                       24, every register within 27.5 um
view check                            pass                       fail (one port, 2.4 ps)
====================================  =========================  =========================

Setup is 0.3 ps below release 1.0's. The first routed layout of this release, with hold repair aimed at 5 ps, gave +33.6 ps of setup and +5.7 ps of hold at FF in a partial sign-off (flow-r11-k24 in runs.rst). Hold was then below release 1.0's, so the repair's target was raised to 8 ps, which took hold to +7.7 ps and setup to +22.8 ps. Skew at TT and FF is 1.6 and 2.6 ps above release 1.0's, because the tree was built again for a new placement; skew at SS, every insertion delay and the port registers' offsets improved, and all stay far inside their limits (80, 350 and 30 ps). The synthesized netlist has 876 more cells and 47 um2 more area than release 1.0's, although the restart adds only a decode, a compare and a mux to the sequencer; synthesis optimizes the whole block again and ended with a different mapping of the MAC units (its own estimate of the worst path moved from -343 to -135 ps before layout). The placement also moved the output buffer from the south middle of the die to the east edge beside its pins, which release 1.0 listed as a weakness.

Frozen check
------------

The start is release 1.0's routed DEF, rebuilt by ``make start`` from commit 22adb55 (``git archive`` of that commit and ``make eco`` inside it). The rebuild took 165 s in this run (177 s in the second attempt) and gave a DEF byte for byte equal to the release-1.0 run's (sha256 de3c7602...). Sign-off's figures against it::

    PASS  frozen       4 of 4 items passed
    ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    cells_added=5250 cells_removed=4490 cells_resized=34483 cells_moved=49994 nets_rerouted=61805

Ports, pins, pin order and outline are all that is kept. The netlist was synthesized again and placed from scratch, so most cells moved and most nets were rerouted; a metal-only change on the spare cells is what a later fix can keep to.

Function
--------

The change is the restart alone. ``make release-compare`` ran release 1.0's testbench and cases on release 1.0's RTL and on release 1.1's and compared every port at every edge: ten runs were equal cycle for cycle, and the two runs that read config_queue, whose former unknown field code 4 is now a restart of link 1 (a link with no pilot in that case), gave equal output beats. Sign-off's equiv and rtl checks passed on the new netlist. The restart case reaches each of the six restart rows of the interface's table at every m and H in the config_interlock run.

Spare cells and sign-off
------------------------

Before the release, sign-off's size, structure, crossings, frozen, constrained, clocks, equiv and rtl checks were run alone on the first layout with spare cells (flow-r11-grid, 18 clusters on a 30 um grid), to see whether any of them could not read the spares. All eight passed with no configuration entry for the spares. The mutants and gatesim checks, run alone on the same RTL as the release, gave 25 of 30 and passed. The own clock check was not run then, and it was the one that failed on the spares in the second release attempt.

Mutants and the equivalence screen
----------------------------------

The mutant score is 25 of 30, as in release 1.0, and control rose to 18 of 20 because its draw moved. The screen left all five survivors undecided. Runs of the mutants check alone with patience 3, 30 and 100 showed that the screen's limits (20 s and 17 s of CPU for each survivor's two proofs) do not grow with patience, so no setting was kept, and the mutants row now starts with "tool:" (mutants.rst).

View check
----------

The view check failed on one port. At SS the Liberty view gives ``out_ready`` 41.8 ps of hold slack where the layout has 44.3 ps, a difference of 2.4 ps against the check's 2.0 ps. Timed directly on the layout in OpenROAD, as sign-off times it, with the same input and clock slews, a rising ``out_ready`` has 48.8 ps and a falling one 44.3 ps. The view's falling constraint matches within 0.1 ps, and its rising constraint is 6.6 ps pessimistic, so the view errs on the safe side. The router, which writes the views, times the same rising path at 44.2 ps: its data arrival at ``u_output.out_link[3]`` is 4.6 ps earlier than OpenROAD's, on a path through a repair buffer that drives 12.9 fF at a 71 ps slew, and the view inherits that. The release-1.0 view of the same port was within 0.7 ps, when the output buffer stood at the south middle and the path was different. OpenROAD's own timing model writer was tried as a stand-in on the same layout for all three corners: its views were up to 29.9 ps off the layout (``out_ready`` setup at SS) and optimistic, and they carry the supply pins as ports, so the router's views were kept. The check's tolerance was left as it was, and the miss is listed in the README.

Summary lines (release-1.1.txt holds the full sign-off summary)::

    SIGNOFF OPEN csi_predictor (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, faults
    VIEWS FAIL: 1 faults in build/views, first: out_ready hold at ss: the view's slack is 2.4 ps off the layout's

Because an item is open, ``signoff run --release`` was not run.
