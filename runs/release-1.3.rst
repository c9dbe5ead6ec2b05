Release 1.3, from an empty build folder
=======================================

Release 1.3 lowers the block's power with the function, outline, pins and feed points of release 1.2. Synthesis maps each unit on its own and gates the register banks that load through an enable, the clock tree takes smaller buffers below its root, and a power-recovery stage after routing moves cells with setup slack to slower thresholds and smaller sizes. ``make signoff`` ran at commit 9f01521 with an empty build folder, in a fresh clone beside the project: lint and the project's tests, synthesis, the whole flow to GDS, release 1.2's layout rebuilt from its own commit as the start of the frozen check, the hand-off views and their check, the whole sign-off in both modes at SS, TT and FF, and the project's own checks, in 41 minutes (2,464 s).

The verdict was SIGNOFF OPEN: 30 checks passed, the record check among them, both goals met (sweep 3,911 cycles, die 29,916 um2), and the mutants open as the tool item of tb/pending, at 25 of 30 with release 1.2's survivors. The equivalence check passed in 247 s, and its tool row has left tb/pending. The view check passed at every port, and its own row has left tb/pending too. Every own check passed but utilization, at 52.78% against its band of 53.5 to 54.5% (tb/pending, ``own:utilization``), so the ``make signoff`` target ended with a failure after the sign-off and the own checks had run.

The summary lines of the sign-off::

    PASS  equiv        6 of 6 items passed, 247 s
    OPEN  mutants      1 of 2 items passed, 262 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  frozen       4 of 4 items passed, 279 s
    PASS  gatesim      24 of 24 items passed, 363 s
    PASS  drc          3 of 3 items passed, 588 s
    PASS  power        3 of 3 items passed, 616 s
    PASS  ir           2 of 2 items passed, 748 s
    PASS  rtl          7 of 7 items passed, 762 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_sweep_cycles=3911 synth_cells=43970 die_area_um2=29916 cell_area_um2=7930.8 power_mw=26.221
             setup_slack_ns=0.016934 hold_slack_ns=0.004655 timed_endpoints=52020
    SIGNOFF OPEN csi_predictor (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, faults

A first run at commit a741d5c (43 minutes) gave SIGNOFF FAIL on the record check alone: runs/signoff.csv still held release 1.0's figures (power 29.79 mW, 47,898 synthesized cells), from which the new layout lies far by design. Its 29 other checks passed, the mutants open as before, and its own checks and views came out as below. The figures were then recorded from that build (``signoff run --record`` in a folder of its own, 804 s, SIGNOFF OPEN with the record written) and committed as 9f01521, which changes nothing that the flow or the checks read but runs/signoff.csv. Both runs built the same layout: their final DEFs are byte for byte equal (sha256 1b5da788...), and equal to the development build of 7db77ee from which the pictures were drawn.

Power
-----

Sign-off's power check on the workload (13.5 us at TT, 900 MHz) gave 26.221 mW, against 29.704 mW in release 1.2. The SRAM macros' part is 16.479 mW in both, so the standard cells draw 9.742 mW against 13.224 mW: 26.3% less, where the target asks for 10% (11.90 mW, ``power_mw`` at most 28.38 mW). ``make power-report`` split both runs (runs/power-release-1.2.rst and runs/power-release-1.3.rst):

====================  ===================  ===================  ======================  ======================
group                 release 1.2 (mW)     release 1.3 (mW)     leakage SS, 1.2 (mW)    leakage SS, 1.3 (mW)
====================  ===================  ===================  ======================  ======================
clock network         2.902                2.331                0.021                   0.062
registers             7.203                4.611                0.096                   0.106
combinational logic   3.120                2.800                0.449                   0.247
SRAM macros           16.480               16.479               0.773                   0.773
total                 29.704               26.221               1.339                   1.188
====================  ===================  ===================  ======================  ======================

==========================  ===================  ===================
unit                        release 1.2 (mW)     release 1.3 (mW)
==========================  ===================  ===================
decoder                     0.269                0.103
sequencer                   0.117                0.052
history                     0.237                0.082
state pipeline              1.013                0.614
MAC units 0 to 3            6.169                6.299
MAC array control           2.113                1.157
reciprocal                  0.474                0.411
output buffer               1.489                0.227
clock tree above the gates  1.341                0.796
==========================  ===================  ===================

Each measure was measured by sign-off's power check (``--only power``) on development layouts of the same flow that differ in that measure alone:

========================================  ================================  ==============  ===========
measure                                   layouts                           power_mw        saving (mW)
========================================  ================================  ==============  ===========
clock gates of synthesis, smaller clock   release-1.2, r13-flat             29.704, 26.043  3.661
buffers
units mapped apart                        r13-flat, r13-tree-mixed          26.043, 26.339  -0.296
smaller clock buffers below the root      r13-tree-bufx12, r13-tree-mixed   26.453, 26.339  0.114
power-recovery stage                      r13-tree-mixed, release-1.3       26.339, 26.221  0.118
========================================  ================================  ==============  ===========

The clock gates carry the saving. The output FIFO went from 1.360 to 0.053 mW and the context words from 0.948 to 0.270 mW; the decoder's queue, the history's sample registers and the renormalization's output registers fell below 0.03 mW each, and the hold multiplexers of the gated banks went with their gates. Keeping the units apart, which a later metal-only fix needs, costs 0.296 mW, close to the plan's 0.3 mW: 328 registers that flat synthesis merges across units stay. The MAC units, gated by the RTL already and open 95% of the cycles, draw about as before (6.299 against 6.169 mW); their netlist is now one build for all four places. The power-recovery stage saves little at TT, where the standard cells leak 0.06 mW, and 0.221 mW of leakage at SS 100 C (0.636 to 0.415 mW in the standard cells, measured on r13-tree-mixed and release-1.3 with the same duties).

Before and after
----------------

====================================  =========================  =========================
figure                                release-1.2 (1466a59)      release-1.3 (a741d5c)
====================================  =========================  =========================
verdict                               SIGNOFF OPEN               SIGNOFF OPEN
checks passed                         29 (equiv open as a tool   30
                                      item)
setup slack, SS, func                 +22.8 ps                   +16.9 ps
hold slack, FF, func and shift        +7.7 ps                    +4.7 ps
mean clock arrival, SS / TT / FF      253 / 190 / 154 ps         286 / 211 / 168 ps
insertion delay, SS / TT / FF (own)   283.1 / 213.4 / 173.9 ps   319.5 / 233.6 / 185.7 ps
skew, SS / TT / FF (own check)        21.8 / 19.1 / 18.4 ps      39.2 / 25.2 / 18.0 ps
port registers from the mean, SS      4.1 ps (own 2.9)           12.7 ps (own 13.9)
static drop, VSS / VDD                0.67% / 0.58%              0.66% / 0.58%
SLVT share                            9.3%                       5.0%
accumulate loops, worst               +55.6 ps                   +12.7 ps
power, workload at TT                 29.7 mW                    26.2 mW
standard-cell power, workload at TT   13.22 mW                   9.74 mW
standard-cell leakage, SS 100 C       0.57 mW                    0.42 mW
utilization                           54.30%                     52.78%
DRC, LVS                              clean                      clean
synthesized cells                     48,343 (equivalence only)  43,976 (43,970 in sign-off's count)
goal: 256-link sweep (at most 4,096)  3,911 cycles               3,911 cycles
goal: die area (at most 29,917 um2)   29,916 um2                 29,916 um2
line and branch coverage              98.2% / 96.1%              98.2% / 96.1%
mutants, all / control                25 of 30 / 18 of 20        25 of 30 / 18 of 20, same survivors
spare cells in use                    10 of 264 (254 free)       0 of 288
view check                            fail (one port, 2.4 ps)    pass (every port within 0.7 ps)
equivalence check                     50 registers undecided     pass (9,966 registers, 261 s)
====================================  =========================  =========================

Setup, hold and the accumulate loops keep less margin than before: the power-recovery stage spends setup slack at SS down to its own 10 ps limit (its timer gave +10.9 ps, sign-off +16.9 ps), and hold repair's target of 8 ps in the flow came out at +4.7 ps in sign-off at FF. Every figure meets its limit. The tree is 36 ps later at SS: 358 clock gates stand in it, and the buffers below the root are smaller, which the smaller clock buffers' measure traded for 0.125 mW of clock power. Its skew rose from 22 to 39 ps at SS, against a limit of 80 ps.

Flow
----

The stages ran as below in the release run (wall time, from the stage files' times; lint and the project's tests took 2.6 minutes before synthesis, and the own checks 8.5 minutes after the sign-off).

===============================  ==========  ==================================================================
stage                            time        result
===============================  ==========  ==================================================================
synthesis                        25 s        43,976 cells, 9,960 registers, 339 clock gates added
floorplan, scan swap, grid       6 s         9,960 flops swapped, 339 gates' scan enable joined to ``scan_en``
placement, scan stitch, spares   22 s        8 chains of 1,245, 24 clusters of 13 cells
clock tree and repair            81 s        smaller buffers below a BUFx12 root
routing                          61 s        global route 0 overflow, detailed route 0 violations
finishing                        12 s        fill, extraction
ECO                              30 s        no repair needed (setup +31.2 ps, hold +7.0 ps in the flow)
power recovery                   202 s       9,629 cells slower, 2,061 cells smaller, 3,318 nets rerouted
GDS                              18 s
release 1.2 rebuilt (start)      286 s       DEF byte for byte release-1.2's (sha256 54831ec8...)
hand-off views and their check   4.6 min     every port within 0.7 ps
sign-off                         12.7 min    the longest check, rtl, ended at 762 s
===============================  ==========  ==================================================================

Synthesis keeps the eight units through mapping and writes the netlist flat with each cell's unit path. It gates every register bank of 16 bits or more that loads through an enable (339 gates over 5,105 bits), with the RTL's ICG cell; the gates come with their scan enable tied low, and the scan stage joins each to ``scan_en`` and removes the four ties left without a load. The SRAMs' gates keep their test enable tied low, as the RTL has it.

With the clock-gated netlist, the first global route left ten gcell edges in the MAC array one track over (r13-route-025, with the routing adjustment of 0.25 that earlier releases used); a placement density of 0.55 in place of 0.60 left one (r13-density-055). An adjustment of 0.20 routed with no overflow and no detailed-route violation, and was kept. The congestion report put the overflowed edges in the MAC array (x 83 to 100 um, y 35 to 55 um), among its own nets.

The power-recovery stage (flow/power.tcl) works on the routed ECO database with its extracted parasitics. It leaves the clock network, the flip-flops, clock gates, macros, ties, spare cells, fill and taps alone. Cells with setup slack at SS over the margin plus a guard move one threshold step (SLVT to LVT to RVT, same footprint), then one drive size down; each batch is timed in both modes at every corner, and the changes on paths that fall below the floors are taken back. Resized cells are legalized with the rest locked and their nets are routed again. The end check asks for setup at SS of 10 ps and hold of 5 ps, or the start's figure where it was lower. OpenROAD's own ``repair_timing -recover_power`` changed no cell on release 1.2's routed layout, on which the stage was developed, and on estimated parasitics it destroyed the wires of some 800 nets, so the stage makes its own steps. Its first run failed because it checked hold against the flow's 8 ps margin, which the ECO stage had left at 7.0 ps at FF (r13-power-1); the second compared hold with the start's and failed by 0.3 ps after the new routes, having taken every change back (r13-power-2), since taking threshold steps back makes hold worse; the third, with the 5 ps limit after the new routes, passed (r13-power-3).

Units apart
-----------

``make unit-isolation`` shows that a change inside one unit leaves the others as the layout holds them. It applies a one-gate change to a copy of the decoder (the configuration load also needs bit 15 of the field code clear), synthesizes the copy with the same script and border times, and compares the two hierarchical netlists module by module::

    csi_predictor        18 cells  same cells and connections
    decoder             507 cells  cells added 59, removed 61, changed 99
    history             570 cells  same cells and connections
    mac_array          7408 cells  same cells and connections
    mac_unit           4189 cells  same cells and connections
    output_buffer      2304 cells  same cells and connections
    reciprocal         1810 cells  same cells and connections
    sequencer           352 cells  same cells and connections
    state_pipeline    14260 cells  same cells and connections
    UNIT CELLS PASS: only decoder may differ, and every other module is the same

The same comparison with the change put into the sequencer while naming the decoder fails (sequencer: 146 cells added, 103 removed, 66 changed). Release 1.2's equivalence check left unit 0's multiplier undecided because flat synthesis of a changed decoder built it another way; with the units apart, the multiplier is the same netlist in both.

Frozen check
------------

The start is release 1.2's routed layout, rebuilt from commit 1466a59 (which rebuilds release 1.1 inside its own tree, then runs its fix stage). Sign-off kept ports, pins, pin order and outline::

    PASS  frozen       4 of 4 items passed
    ports, pins, pin_order, outline: 0 changes
    cells_added=36521 cells_removed=41041 cells_resized=3461 cells_moved=14200 nets_rerouted=108964

The cell figures count a new layout against the old one, as intended. The feed points were rebuilt equal to signoff/feeds.toml (``rebuilt`` PASS).

Function
--------

The RTL is release 1.2's (no file under rtl/ changed), and so are the testbench and its cases, which sign-off's lock check compares with the locked copies. ``make release-compare`` ran release 1.2's, 1.1's and 1.0's testbenches on their own RTL and on this one: against release 1.2 all twelve runs were equal at every port in every cycle on its cases as they are. All twelve bench runs passed on the RTL, and gate-level simulation of all twelve passed on the synthesized netlist and on the final netlist, from three random starts and from all ones. Coverage is 98.2% of lines and 96.1% of branches. Sign-off's equivalence check proved the final netlist's 44 outputs, 9,966 registers and 706 macro inputs equal to the synthesized netlist; its rtl check passed with 895 of 29,653 compare points resting on 20,000 random cycles, as in earlier releases. The project's own equivalence run proves the synthesized netlist equal to the RTL.

Views, own checks and mutants
-----------------------------

The hand-off views were written from the final layout. The view check passed: every port's slack on a view lies within 0.7 ps of the layout's at every corner, ``out_ready`` included, whose input buffer now drives its three gates directly. Own checks: scan shift through all eight chains, four-state reset, spare cells (24 clusters, every register within 23.7 um, none in use), clock at each corner (insertion 319.5, 233.6 and 185.7 ps), SLVT 5.02% and the accumulate loops (+12.7 ps) passed; utilization failed at 52.78% against its band of 53.5 to 54.5%, as listed in tb/pending. The mutant screen drew the same 30 and 20 mutants as in release 1.2 and left the same survivors (14, 17, 19, 22 and 25; 93 and 98 in control logic).

Not checked
-----------

The SRAMs have typical views only, so power, drop and timing through them are estimates. The measures' savings come from development layouts of the same flow (runs.rst), not from the release run alone. The frozen check compares ports, pins, pin order and outline; the new placement, tree and routing are judged by the other checks. ``signoff run --release`` was not run, since the mutants stay open.
