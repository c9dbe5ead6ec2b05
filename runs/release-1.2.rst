Release 1.2, from an empty build folder
=======================================

Release 1.2 clamps configuration field m (a value below 3 is taken as 3 and one above 7 as 7) as a metal-only fix on release 1.1's routed layout. ``make signoff`` ran at commit 1466a59 with an empty build folder, in a fresh clone: lint and the project's tests, synthesis of the new RTL for the equivalence check, release 1.1's layout rebuilt from its own commit, the fix stage and GDS, the hand-off views and their check, the whole sign-off in both modes at SS, TT and FF, and the project's own checks, in 63 minutes (3,761 s).

The verdict was SIGNOFF OPEN with 29 checks passed, both goals met, the record within its band, and two checks open, both as tool items in tb/pending: mutants, at 25 of 30 with the same survivors as before, and the equivalence check, which left 50 registers of unit 0's multipliers undecided (below). The frozen check passed against release 1.1's layout with placement, base layers and clock tree kept and every layer above V3 frozen. Every own check passed, the new equiv-cones among them. The view check failed on the same port as in release 1.1, so the ``make signoff`` target ended with a failure after the sign-off and the own checks had run.

Two attempts at commit 4646e32 came first (runs.rst). The first ran in a clone outside the work folder, where sign-off found no lock to compare with and marked the lock check not applicable; it was stopped and started again in a clone beside the project. The second, with patience 12, ran in 72 minutes and gave SIGNOFF FAIL: 29 checks passed, the mutants row open, and the equivalence check undecided on 22 registers after 51 minutes, as it had been at patience 4. Every own check passed and the view check failed on the same port as below. Commit 73b551d added the own check equiv-cones and 1466a59 the tool row for the equivalence check, with patience back to 4.

Before and after
----------------

====================================  =========================  =========================
figure                                release-1.1 (ce61fcd)      release-1.2 (1466a59)
====================================  =========================  =========================
verdict                               SIGNOFF OPEN               SIGNOFF OPEN
checks passed                         30                         29 (equiv open as a tool item)
setup slack, SS, func                 +22.8 ps                   +22.8 ps
hold slack, FF, func and shift        +7.7 ps                    +7.7 ps
mean clock arrival, SS / TT / FF      253 / 190 / 154 ps         253 / 190 / 154 ps
insertion delay, SS / TT / FF (own)   283.1 / 213.4 / 173.9 ps   283.1 / 213.4 / 173.9 ps
skew, SS / TT / FF (own check)        21.8 / 19.1 / 18.4 ps      21.8 / 19.1 / 18.4 ps
port registers from the mean, SS      4.1 ps (own 3.0)           4.1 ps (own 2.9)
static drop, VSS / VDD                0.67% / 0.58%              0.67% / 0.58%
SLVT share                            9.3%                       9.3%
accumulate loops, worst               +55.6 ps                   +55.6 ps
power, workload at TT                 29.7 mW                    29.7 mW
utilization                           54.30%                     54.30%
DRC, LVS                              clean                      clean
synthesized cells (for equivalence)   48,774                     48,343
goal: 256-link sweep (at most 4,096)  3,911 cycles               3,911 cycles
goal: die area (at most 29,917 um2)   29,916 um2                 29,916 um2
line and branch coverage              98.2% / 96.0%              98.2% / 96.1%
mutants, all / control                25 of 30 / 18 of 20        25 of 30 / 18 of 20
spare cells in use                    0 of 264                   10 of 264 (254 free)
view check                            fail (one port, 2.4 ps)    fail (the same port, 2.4 ps)
====================================  =========================  =========================

The fix adds no cell and moves none, and reroutes 22 nets of the decoder, so setup, hold, the clock tree, drop, power and the SLVT share come out as release 1.1's to the figure shown (the own check's port-register offset moved by 0.1 ps at SS). The synthesized netlist, which serves only the equivalence check, has 431 fewer cells than release 1.1's: synthesis optimizes the whole block again for the changed decoder, and its estimate of the worst path moved from the MAC units to the state pipeline's forgetting step. The layout itself is release 1.1's plus the fix.

Metal-only fix
--------------

``make start`` rebuilt release 1.1's routed layout from commit ce61fcd (``git archive`` of that commit and ``make eco`` inside it) in 247 s; its DEF is byte for byte the release-1.1 run's (sha256 89c7fedf...). The fix stage, flow/fix.tcl, then ran on that database in 27 s:

- It checks every name it uses against the start: the driver of each source net, that each spare cell is of the expected type with every input on its cluster's tie, and the old net on each decoder pin it moves. A mismatch stops the stage.
- Ten spare cells take new inputs in place of their tie and drive new nets (nine of cluster 12, the nearest to the decoder, and one NAND2 of cluster 21, the next nearest; doc/integration.rst lists each cell, pin and net). Four inputs of the three cells that form ``config_m``'s next state move to the new nets.
- Only the 22 nets whose pins changed lose their wires and are routed again, by incremental global routing and the detailed router, held to M2 to M4 (the hook in tools/). The router left 0 violations.
- The stage compares every cell (master, place, orientation, status) and every net's pins before and after and fails if anything else changed, then writes the database, DEF, netlist and SPEF; flow/gds.py writes the GDS.

No synthesis, placement, clock tree, repair or fill ran again. Cluster 12 holds three NAND2 and an OAI21, which can stand for a NAND2, against five NAND functions in the fix, so one cell came from cluster 21; a cluster with a fourth NAND2 would have held the whole fix.

Frozen check
------------

The start is release 1.1's rebuilt DEF. Sign-off kept ports, pins, pin order, outline, placement, base layers and clock tree, and froze every layer above V3 and V0 below M1::

    PASS  frozen       20 of 20 items passed
    ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes
    layer V0, V4, M5, V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad: 0 changes
    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=22

The nets rerouted are the 22 that the fix stage names. Their wires and vias changed on M1, V1, M2, V2, M3, V3 and M4, as a comparison of the two DEFs shows, and on no other layer: a fix of this kind after tape-out needs those seven masks. The nets that the fix touches ran on M1 to M4 before; OpenROAD has no command that gives one net its layers, and without the router's own command the detailed router took them up to M7 over the crowded decoder (a trial before the release), which would have changed six masks more (M5 to M7 and V4 to V6).

Function
--------

The change is the clamp alone, shown four ways:

- ``make release-compare`` ran release 1.1's testbench and cases on release 1.1's RTL and on release 1.2's and compared every port at every edge, with the m words out of range taken out of a filtered copy of the cases (four words, all in config_queue; tests/release_compare/README.rst): all twelve runs were equal cycle for cycle. The same comparison against release 1.0 gave ten runs equal cycle for cycle and the two config_queue runs equal in their output beats. Release 1.1's cases cannot show the clamp even unfiltered, since their four words end at 0xFFFF, which the clamp takes to 7, the m that release 1.1 keeps.
- Sign-off's rtl check passed on the fixed netlist against release 1.2's RTL, with 749 of 29,524 compare points resting on 20,000 random cycles, as in earlier releases. The registers that its points.txt lists as undecided lie in the MAC units' products and combines, the state pipeline's ``forget_result``, the array's operand words, the reciprocal and the renormalization, arithmetic that the fix does not touch.
- Sign-off's equivalence check against release 1.2's RTL synthesized again proved every output and 9,588 of the 9,638 registers and left 50 undecided in the release run: unit 0's ``product_ii[9]`` to ``[31]`` and ``product_ir[5]`` to ``[31]``. Synthesis of the new RTL built that multiplier with another structure than release 1.1's netlist, which the fix keeps, and the check's engine stops at a fixed conflict limit (``&fraig`` and ``&sat -C 50000`` in its command line). Patience 1 left 50 registers undecided (product_ii and product_ir of unit 0, 730 s, in a partial run), patience 4 and patience 12 the same 22 (37 and 51 minutes, the second in the attempt at 4646e32), so patience 4 is kept and the rest is a tool item in tb/pending. In the release run the check, at patience 4, left 50 again (2,661 s; the continuous-integration run and the other sign-off's own checks shared the machine for part of it, as other runs did for the run at patience 4 before), so the count varies between runs and the registers of the smaller set are always among it. tb/pending's row, written before the release run, gave 22; it now gives both figures. The own check equiv-cones stands in: the fan-in cones of the undecided registers (50 in the release run, 19,310 cone cells counted register by register; 22 and 8,193 at 4646e32) are cell for cell and pin for pin those of release 1.1's routed netlist, whose equivalence check against the same MAC unit RTL passed in release-1.1 and passed again after this release run, with sign-off 1.6d on the release run's rebuilt release-1.1 tree (``signoff run --only equiv`` there, 42 s; the RTL of the MAC units is unchanged since ce61fcd, where only rtl/decoder.sv differs); the check fails on the fix's own ``config_m`` cone and on a copy with one input moved in a product cone. The project's own equivalence run (``make equiv``, the equivalence checker with synthesis's stage hints) proves the new synthesized netlist equal to the new RTL. Run on the fixed netlist against the RTL, with release 1.1's stage hints, the same checker gave no answer within its 3,600 s budget.
- The fix stage's own comparison and sign-off's frozen check: only the 22 nets that the fix names changed, and no cell. The cones of all registers but ``config_m`` are therefore release 1.1's.

The testbench reads the new config_queue case in the config_queue and config_interlock runs, which reach every clamp row of the interface's table (0, 1 and 2 taken as 3, 8 up to 0xFFFF taken as 7, a clamped word behind queued pilots) at every H and fail otherwise; with release 1.1's decoder both runs fail at output beat 94. Gate-level simulation of all twelve runs passed on the fixed netlist and on the synthesized one. Coverage is 98.2% of lines and 96.1% of branches. The decoder's new assertion, that its queue is empty as a reset ends, passes in every run and failed config_interlock on a copy of the decoder that keeps a waiting restart across a reset, the bench weakness listed at release 1.1.

Views, own checks and mutants
-----------------------------

The hand-off views were written again from the fixed layout. The view check failed on the same port as in release 1.1: at SS the Liberty view gives ``out_ready`` 2.4 ps less hold slack than the layout, against a tolerance of 2.0 ps; the fix does not touch that path, so the miss stays listed (tb/pending, ``own:views``). Every other view figure passed. Every own check passed: scan shift through all eight chains, four-state reset, utilization 54.30%, spare cells (24 clusters, every register within 27.5 um, 10 cells in use and 254 free), clock at each corner, SLVT 9.28%, accumulate loops +55.6 ps.

The mutant score is 25 of 30 with the same five survivors as releases 1.0 and 1.1. The screen's proofs still stop at 20 s and 17 s of CPU (prlimit in their command lines) with sign-off 1.6d at patience 4 (and 12 in the attempt at 4646e32), so the mutants row keeps its "tool:" reason.

Summary lines (release-1.2.txt holds the full sign-off summary)::

    SIGNOFF OPEN csi_predictor (not signed off): 29 passed; open: mutants, equiv; not applicable: antenna, levels, faults
    VIEWS FAIL: 1 faults in build/views, first: out_ready hold at ss: the view's slack is 2.4 ps off the layout's
    CONES PASS: 50 registers, 19310 cells in their fan-in cones, the same cells and connections in build/pnr/9_fix.v as in build/start/8_eco.v

Because items are open, ``signoff run --release`` was not run. ``make ci`` passed at 1466a59 in a fresh clone with an empty home folder (645 s).
