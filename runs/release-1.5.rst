Release 1.5, from an empty build folder
=======================================

Release 1.5 is the 1.0 GHz grade of release 1.4 with 3.4% less standard-cell area, placed and routed in an outline 3.4% smaller that it fills to 53.83%, with release 1.4's RTL, synthesis, function, edges and pin order. The flow's changes and each one's saving are in the specification's Area section, and the outline's derivation in its Floorplan section. ``make signoff`` ran at commit 5df49c6 in a fresh clone beside the project, from an empty build folder (``build/`` a link to an empty cache folder), in 43 minutes, on 15 cores with the flow at 4 threads.

The verdict was SIGNOFF OPEN: 30 checks passed, the record check among them, both goals met (sweep 3,911 cycles, die 28,890 um2 against at most 29,917), and the mutants open as the tool item of tb/pending, at 25 of 30 with release 1.4's survivors. The view check and every own check passed, utilization among them (53.83%).

The summary lines of the sign-off::

    PASS  slack        36 of 36 items passed, 220 s
    PASS  equiv        6 of 6 items passed, 234 s
    OPEN  mutants      1 of 2 items passed, 234 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  frozen       2 of 2 items passed, 238 s
    PASS  gatesim      24 of 24 items passed, 389 s
    PASS  power        3 of 3 items passed, 549 s
    PASS  drc          3 of 3 items passed, 555 s
    PASS  rtl          7 of 7 items passed, 657 s
    PASS  ir           2 of 2 items passed, 662 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_sweep_cycles=3911 synth_cells=44375 die_area_um2=28890 core_area_um2=27436 cell_area_um2=7691.9
             power_mw=27.565 period_ns=1 setup_slack_ns=0.010703 hold_slack_ns=0.006048 timed_endpoints=52020
    SIGNOFF OPEN csi_predictor (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, faults

The figures equal those that runs/signoff.csv holds, recorded with ``signoff run --record`` on the development build of the release commit's flow, whose final DEF is byte for byte the release run's (sha256 d02b4aef...).

Area
----

The standard cells take 7,691.9 um2 (sign-off's ``cell_area_um2``; release 1.4 7,962.9 um2, 3.40% less, target at most 7,724 um2) and 7,778.3 um2 with taps. The table by kind before and after, and the saving of each measure on development layouts that add one measure after the other, are in the specification's Area section (``make area-report`` on this layout). In short:

======================================  ==========  ==========
kind                                    release     release
                                        1.4 (um2)   1.5 (um2)
======================================  ==========  ==========
scan flip-flops                         3,641.9     3,652.2
clock gates and clock tree buffers      178.8       174.5
hold buffers                            256.0       52.2
repair, slew and port buffers           216.2       124.5
spare cells                             33.9        33.9
logic of the units                      3,636.1     3,654.5
standard cells                          7,962.9     7,691.9
======================================  ==========  ==========

The outline was derived for 54% at 7,740 um2 of cells, the scan netlist's 7,374.3 um2 with a growth allowance of 5% (release 1.4 grew 8.0% from its scan netlist, this flow 4.3% in the end): core 178.902 x 153.360 um, die 183.222 x 157.680 um (28,890.4 um2, 1.162:1). Utilization on the final layout is 53.83% (band 53.5 to 54.5%).

Timing
------

Setup at SS in the functional mode is +10.7 ps (target +10 ps) and hold at FF +6.0 ps in both modes. The classes below +60 ps on the final layout, with sign-off's parasitics at SS (``make timing-classes CLASS_THRESHOLD=60``):

==============  ======  =====  ==========================================================
class           below   worst  description
                +60 ps  (ps)
==============  ======  =====  ==========================================================
multiplier      198     10.7   multipliers (operands to the four product registers)
state_pipeline  422     11.5   state pipeline (forget, renormalisation, update)
reciprocal      55      11.9   reciprocal
output_buffer   9       13.3   output buffer
mac_other       195     14.3   other MAC datapath (sums, combine, narrowing)
mac_words       290     15.0   MAC results to the word registers
acc_loop        79      16.2   accumulate loops (acc_re, acc_im back to themselves)
decoder_state   104     26.1   decoder queue to the state pipeline (configuration writes)
decoder_seq     13      40.4   decoder and sequencer
history         8       41.1   history
clock_gate      1       50.4   clock-gate enables
==============  ======  =====  ==========================================================

The layout would close at SS with the same uncertainty up to a period of 989.3 ps, 1.011 GHz, set by the multipliers. The power-recovery stage takes every class down towards its floor of 10 ps, so the seven worst classes lie between +10.7 and +16.2 ps, where release 1.4's lay between +16.2 and +22.5 ps.

The worst setup path at SS (sign-off's parasitics; times in ps, capacitance in fF), in MAC unit 2::

    Startpoint: u_mac_array.g_unit[2].u_mac.operand_b_re[11]$_DFF_P_
    Endpoint: u_mac_array.g_unit[2].u_mac.product_rr[27]$_DFF_P_
    Fanout    Cap   Slew  Delay   Time   Description
                          295.7  295.7   clock network delay (propagated)
        22   14.8   80.5   92.8  388.5 v operand_b_re[11]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
        16   10.2  134.9   85.0  473.5 ^ _220972412234_/Y (INVx1_ASAP7_75t_L)
         2    2.1   46.7   92.1  565.7 ^ _421505517275_/Y (AO332x1_ASAP7_75t_R)
    ...  eight full adders and the final AO/OA tree
         1    0.6   14.7   45.1 1209.1 ^ _852940890207_/Y (XOR2x2_ASAP7_75t_R)
                          249.5 1249.5   clock network delay (propagated)
                          -33.0 1216.5   clock uncertainty
                           31.6 1248.1   clock reconvergence pessimism
                          -28.2 1219.8   library setup time
                                  10.7   slack (MET)

The inverter on it drives 16 loads (10.2 fF) at a 134.9 ps transition. The recovery stage moved it from SLVT to LVT, judging by slack alone; the other three units' copies stayed at SLVT or went to RVT at x2. A transition guard in the stage was weighed and not added, since the path still meets its floor; it is the first place to look if the grade must be pushed.

The worst hold path at FF, in the shift mode (the same in the functional mode), is a write data bit of the state macro, which needs 50 ps of hold::

    Startpoint: u_state.write_hi[139]$_SDFF_PP0_
    Endpoint: u_state.u_state_hi.u_macro
          149.6   u_state.write_hi[139]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
           41.7  191.4 ^ QN
           20.3  211.7 v u_state._915098540593_/Y (INVx1_ASAP7_75t_R)
            1.2  212.8 v u_state.u_state_hi.u_macro/wd_in[139]
          164.4   u_state.u_state_hi.u_macro/clk, behind its clock gate
            8.0   clock uncertainty, -15.6 reconvergence pessimism
           50.0   library hold time
            6.0   slack (MET)

Each accumulate loop, timed from its register back to itself at SS with the final layout's parasitics (own check ``acc-loop``; every bit is one register deep):

===========================================  ====  ========
accumulator                                  bits  slack ps
===========================================  ====  ========
u_mac_array.g_unit[0].u_mac.acc_im           40    37.3
u_mac_array.g_unit[0].u_mac.acc_re           40    19.5
u_mac_array.g_unit[1].u_mac.acc_im           40    40.2
u_mac_array.g_unit[1].u_mac.acc_re           40    17.3
u_mac_array.g_unit[2].u_mac.acc_im           40    16.2
u_mac_array.g_unit[2].u_mac.acc_re           40    25.8
u_mac_array.g_unit[3].u_mac.acc_im           40    18.0
u_mac_array.g_unit[3].u_mac.acc_re           40    24.5
===========================================  ====  ========

The flow's timer against sign-off
---------------------------------

From this release the finishing, ECO and power-recovery stages extract their own DEF with OpenROAD's extractor, the kit's rules and the platform's via resistances, as sign-off does. On release 1.4's final layout this extraction wrote a SPEF equal to sign-off's line for line but the date, where the router's own had given the nets 10.8% more capacitance. On this layout the power stage's last SPEF and sign-off's have the same parasitics; they differ only in the cell names of 80 instance lines, the pins of the 20 cells whose threshold the stage took back after its extraction. The two timers then give:

=====================================  ==============  ============  =============
figure                                 flow (ps)       sign-off      flow minus
                                                       (ps)          sign-off (ps)
=====================================  ==============  ============  =============
setup at SS, functional                +10.1           +10.7         -0.6
hold at FF, functional                 +6.1            +6.0          +0.1 at most
hold at FF, shift                      +6.1            +6.0          +0.1 at most
=====================================  ==============  ============  =============

The flow reads setup 0.6 ps worse than sign-off and hold within 0.1 ps (it prints one decimal), inside the 3 ps allowed and never more than 1 ps optimistic; release 1.4's flow read setup 5.7 ps worse. The rest of the difference lies between the two timers on the same parasitics.

Power
-----

Sign-off's power check on the workload (12.2 us at TT, 1.0 GHz) gave 27.565 mW. The SRAM macros' part is 16.670 mW, as in release 1.4, so the standard cells draw 10.895 mW against release 1.4's 10.932 mW (0.3% less; the target is at most release 1.4's). ``make power-report`` split the run (runs/power-release-1.5.rst); the specification's Power section gives the group and unit tables against release 1.4. Registers draw 0.26 mW more and the combinational logic 0.23 mW less; the flip-flops' sizes and thresholds in the recovery stage brought the registers back from 5.37 mW on the first layout of the new flow.

Sign-off's ir check, with the stated macro power of 900 MHz: VDD 0.589% (4.12 mV) and VSS 0.510% (3.57 mV), both worst at ``u_history.g_bank[0].u_bank.u_macro``; the limit is 3%. Scaled by the ratio of the block's currents with the macro power at 1.0 GHz, (27.565 - 14.000 + 15.556) / 27.565 = 1.056, the drop is about 0.62% and 0.54%, and at most 0.65% and 0.57% if the drop at the worst point came from the macro alone (1.111 times). Both are estimates.

Before and after
----------------

====================================  ====================================  ====================================
figure                                release-1.4 (0d553d1)                 release-1.5 (5df49c6)
====================================  ====================================  ====================================
verdict                               SIGNOFF OPEN                          SIGNOFF OPEN
checks passed                         30                                    30
setup slack, SS, func                 +16.2 ps                              +10.7 ps
hold slack, FF, func and shift        +5.5 ps                               +6.0 ps
mean clock arrival, SS / TT / FF      257 / 191 / 154 ps                    274 / 201 / 160 ps
insertion delay, SS / TT / FF (own)   290.9 / 214.4 / 173.5 ps              308.1 / 225.9 / 179.5 ps
skew, SS / TT / FF (own check)        36.3 / 24.9 / 20.5 ps                 30.1 / 20.4 / 15.0 ps
port registers from the mean, SS      16.1 ps (func 9.1; own 9.8)           12.6 ps (func 5.7; own 5.7)
static drop, VSS / VDD                0.68% / 0.59%                         0.51% / 0.59%
SLVT share                            6.8%                                  7.8%
accumulate loops, worst (own)         +13.1 ps                              +16.2 ps
power, workload at TT                 27.6 mW                               27.57 mW
standard-cell power, workload at TT   10.93 mW                              10.90 mW
standard-cell leakage, SS 100 C       0.47 mW                               0.47 mW
standard-cell area (sign-off)         7,962.9 um2                           7,691.9 um2
utilization                           52.89%                                53.83%
die, core                             29,916 um2, 28,436 um2                28,890 um2, 27,436 um2
DRC, LVS                              clean                                 clean
synthesized cells                     44,381 (44,375 in sign-off's          44,381 (44,375 in sign-off's
                                      count)                                count)
cells in the layout (no fill, taps)   51,184                                47,166
goal: 256-link sweep (at most 4,096)  3,911 cycles                          3,911 cycles
goal: die area (at most 29,917 um2)   29,916 um2                            28,890 um2
line and branch coverage              98.2% / 96.1%                         98.2% / 96.1%
mutants, all / control                25 of 30 / 18 of 20, same survivors   25 of 30 / 18 of 20, same survivors
spare cells in use                    0 of 288 (every register within       0 of 288 (every register within
                                      29.5 um)                              26.7 um)
view check                            pass (every port within 0.7 ps)       pass (every port within 0.7 ps)
equivalence check                     pass (9,966 registers, 191 s)         pass (9,966 registers, 234 s)
flow's timer against sign-off, setup  5.7 ps pessimistic                    0.6 ps pessimistic
highest closing frequency             1.016 GHz (state pipeline)            1.011 GHz (multipliers)
====================================  ====================================  ====================================

Flow
----

The stages ran as below in the release run (wall time, from the stage files' times; lint and the project's tests took 2.6 minutes before synthesis, and the own checks 7.5 minutes after the sign-off).

===============================  ==========  ==================================================================
stage                            time        result
===============================  ==========  ==================================================================
synthesis                        23 s        44,381 cells, release 1.4's netlist
floorplan, scan swap, grid       6 s         the derived outline, 9,960 flops swapped, the new feed points
placement, scan stitch, spares   24 s        density 0.55, no repair kept by the placer
clock tree and repair            74 s        scan chains stitched again: 9,256 of 9,952 links within one
                                             clock net (2,881 before)
routing                          50 s        global route 0 overflow, detailed route 0 violations
finishing                        41 s        fill, OpenROAD's extraction
ECO                              19 s        no repair needed
power recovery                   335 s       3,099 cells and 471 flip-flops smaller, 13,261 threshold steps,
                                             1,705 buffers removed and 10 put back after routing
GDS                              9 s
release 1.4 rebuilt (start)      465 s       DEF byte for byte release 1.4's (sha256 6d1c3833...)
hand-off views and their check   4.7 min     every port within 0.7 ps
sign-off                         11.0 min    the longest check, ir, ended at 662 s
===============================  ==========  ==================================================================

Frozen check
------------

The start is release 1.4's routed layout, rebuilt from commit 0d553d1 by ``make start``. Sign-off kept ports and pin order, as the configuration asks, since the outline and the pin places change::

    PASS  frozen       2 of 2 items passed
    ports, pin_order: 0 changes
    cells_added=3238 cells_removed=7256 cells_resized=7692 cells_moved=43934 nets_rerouted=58338

The cell figures count a new layout against the old one, as intended. The feed points of the new grid were rebuilt equal to signoff/feeds.toml (``rebuilt`` PASS).

Function
--------

The RTL is release 1.4's (no file under rtl/ changed), and so are synthesis (the same netlist, 44,381 cells), the testbench and its cases, which sign-off's lock check compares with the locked copies. ``make release-compare`` ran release 1.4's, 1.3's, 1.2's, 1.1's and 1.0's testbenches on their own RTL and on this one: against release 1.4 all twelve runs were equal at every port in every cycle (60 runs in all passed). Gate-level simulation of all twelve bench runs passed on the synthesized netlist and on the final netlist. ``make unit-isolation`` passed (synthesis unchanged). Releases stay buildable: release 1.4 was rebuilt by ``make start`` in the release run (465 s, DEF sha256 6d1c3833..., byte for byte release 1.4's release run), and release 1.0 by ``make release-1.0`` in the development build (201 s, DEF sha256 de3c7602..., byte-equal).

Not checked
-----------

The SRAMs have typical views only, and their stated power is given at 900 MHz, so power, drop and timing through them are estimates; the drop at 1.0 GHz is scaled by hand, not run. The frozen check compares ports and pin order; the new outline, pins, placement, tree and routing are judged by the other checks and the view check. The development steps of the Area section were each run once; their figures are the flow's, and only the last step's was confirmed by sign-off. Releases 1.1 to 1.3 were not rebuilt in this session. ``signoff run --release`` was not run, since the mutants stay open.
