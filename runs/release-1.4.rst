Release 1.4, from an empty build folder
=======================================

Release 1.4 is a 1.0 GHz speed grade of the block with the function, cycles, outline, pins, pin order and feed points of release 1.3. Synthesis runs at the new period with the units' border times made again, placement keeps two free sites beside each clock gate, and the rest of the flow is release 1.3's, the power-recovery stage with its floors now held at 1,000 ps. ``make signoff`` ran at commit 0d553d1 in a fresh clone beside the project, from an empty build folder (``build/`` a link to an empty cache folder), in 33 minutes, on 15 cores with the flow at 4 threads.

The verdict was SIGNOFF OPEN: 30 checks passed, the record check among them, both goals met (sweep 3,911 cycles, die 29,916 um2), and the mutants open as the tool item of tb/pending, at 25 of 30 with release 1.3's survivors. Setup at SS is +16.2 ps at 1,000 ps, where the target asks for +10 ps, so the first attempt closed and no other was needed. The view check passed. Every own check passed but utilization (52.89%, listed in tb/pending as before), so the make target ended with an error on that check alone, after the sign-off.

The summary lines of the sign-off::

    PASS  slack        36 of 36 items passed, 185 s
    PASS  equiv        6 of 6 items passed, 191 s
    PASS  frozen       4 of 4 items passed, 194 s
    OPEN  mutants      1 of 2 items passed, 202 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  gatesim      24 of 24 items passed, 390 s
    PASS  drc          3 of 3 items passed, 486 s
    PASS  power        3 of 3 items passed, 502 s
    PASS  rtl          7 of 7 items passed, 596 s
    PASS  ir           2 of 2 items passed, 612 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_sweep_cycles=3911 synth_cells=44375 die_area_um2=29916 cell_area_um2=7962.9 power_mw=27.602
             period_ns=1 setup_slack_ns=0.016216 hold_slack_ns=0.005524 timed_endpoints=52020
    SIGNOFF OPEN csi_predictor (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, faults

The figures equal those that runs/signoff.csv holds, recorded with ``signoff run --record`` on the development build of the same commit's flow, whose final DEF is byte for byte the release run's (sha256 6d1c3833...).

Timing classes before and after
-------------------------------

Release 1.3's layout timed at 1,000 ps (runs/release-1.3-at-1ghz.rst) against this release's final layout, both with their own sign-off parasitics at SS (``make timing-classes``; endpoints below +10 ps before, below +60 ps after):

======================================================  =====================  ====================  ==================
class                                                   release 1.3 at 1 GHz:  release 1.4: below    release 1.4: worst
                                                        failing, worst ps      +60 ps                ps
======================================================  =====================  ====================  ==================
state pipeline (forget products, renormalization)       517, -94.1             373                   +16.2
MAC results to the word registers                       628, -84.4             154                   +16.4
other MAC datapath (combine, sums, narrowing)           299, -85.4             168                   +18.0
multipliers                                             192, -92.1             186                   +18.2
reciprocal                                              59, -89.3              55                    +20.6
decoder queue to the state pipeline's writes            279, -64.9             111                   +22.3
accumulate loops                                        177, -89.3             85                    +22.5
decoder and sequencer                                   18, -82.7              15                    +26.6
output buffer                                           37, -78.3              2                     +32.1
clock-gate enables                                      3, -72.9               1                     +50.0
history                                                 10, -25.8              9                     +53.1
state registers to the MAC operands                     1, -37.6               0                     over +60
======================================================  =====================  ====================  ==================

The highest frequency at which the final layout would close at SS with the same uncertainty and variation is 1 / (1,000 - 16.2) ps, 1.016 GHz, set by the state pipeline's forget path (``update_m`` to ``forget_result``); the MAC results to the word registers follow 0.2 ps behind.

Worst setup paths at SS of the three worst classes, and the worst hold path at FF (sign-off's parasitics; times in ps, capacitance in fF):

state pipeline (27 cells from the launch register; the middle ones left out)::

    Startpoint: u_state.update_m[0]$_DFF_P_
    Endpoint: u_state.forget_result[46]$_DFF_P_
                          277.5  277.5   clock network delay (propagated)
         6    4.8   25.3   53.9  331.3 ^ u_state.update_m[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
         1    1.2   10.3   19.1  350.4 ^ rebuffer4759/Y (BUFx3_ASAP7_75t_SL)
         2    1.9   20.7   14.3  364.7 v u_state._487248154972_/Y (NOR2x1_ASAP7_75t_SL)
    ...
         1    1.0   21.3   33.5 1142.7 v u_state._339691573993_/Y (OA331x1_ASAP7_75t_SL)
         1    0.5   12.2   32.4 1175.2 ^ u_state._996180789363_/Y (XOR2x2_ASAP7_75t_SL)
                                1175.2   data arrival time
                          240.0 1240.0   clock network delay (propagated)
                          -33.0 1207.0   clock uncertainty
                           11.9 1218.9   clock reconvergence pessimism
                          -27.5 1191.4   library setup time
                                -1175.2   data arrival time
                                  16.2   slack (MET)

MAC results to the word registers (25 cells from the launch register; the middle ones left out)::

    Startpoint: u_mac_array.g_unit[3].u_mac.narrow_negate$_DFF_P_
    Endpoint: u_mac_array.g_word_depth[1].word[19][7]$_DFFE_PP_
                          277.3  277.3   clock network delay (propagated)
         4    4.8   42.2   70.0  347.2 ^ u_mac_array.g_unit[3].u_mac.narrow_negate$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
        11   14.6   55.6   42.2  389.4 ^ rebuffer1482/Y (BUFx3_ASAP7_75t_SL)
         1    1.6   16.4   50.9  440.3 v u_mac_array.g_unit[3].u_mac._928323025659_/Y (XNOR2x2_ASAP7_75t_L)
    ...
         1    0.6   16.7   37.0 1072.7 ^ u_mac_array.g_unit[3].u_mac._204696028657_/Y (AO21x1_ASAP7_75t_R)
         6   13.3  108.7   66.8 1139.5 ^ rebuffer2432/Y (BUFx2_ASAP7_75t_R)
                                1148.7   data arrival time
                          236.4 1236.4   clock network delay (propagated)
                          -33.0 1203.4   clock uncertainty
                           11.9 1215.3   clock reconvergence pessimism
                          -50.3 1165.1   library setup time
                                -1148.7   data arrival time
                                  16.4   slack (MET)

other MAC datapath (26 cells from the launch register; the middle ones left out)::

    Startpoint: u_mac_array.g_unit[3].u_mac.product_conj$_DFF_P_
    Endpoint: u_mac_array.g_unit[3].u_mac.combine_re[31]$_SDFF_PP0_
                          275.5  275.5   clock network delay (propagated)
         3    3.9   37.9   66.6  342.0 v u_mac_array.g_unit[3].u_mac.product_conj$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
        22   24.3   80.8   46.3  388.3 ^ rebuffer3828/Y (INVx4_ASAP7_75t_L)
         1    1.1   23.3   39.5  427.8 ^ u_mac_array.g_unit[3].u_mac._521775355008_/Y (AO32x1_ASAP7_75t_L)
    ...
         1    1.0   47.7   65.7 1165.1 v u_mac_array.g_unit[3].u_mac._614511116338_/SN (FAx1_ASAP7_75t_L)
         1    0.5   32.7   15.1 1180.2 ^ u_mac_array.g_unit[3].u_mac._429288670228_/Y (NOR2x1_ASAP7_75t_L)
                                1180.3   data arrival time
                          232.9 1232.9   clock network delay (propagated)
                          -33.0 1199.9   clock uncertainty
                           31.7 1231.6   clock reconvergence pessimism
                          -33.4 1198.2   library setup time
                                -1180.3   data arrival time
                                  18.0   slack (MET)

worst hold at FF, shift mode (sign-off's report, times in ns): ``scan_en`` into a product register's scan enable, the only path that the input's delay of 0 reaches through two hold buffers::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_mac_array.g_unit[3].u_mac.product_ii[26]$_DFF_P_
                                        0.1422   clock network delay to the mean-arrival reference pin
         3   11.5066    0.0326    0.0124    0.1546 v scan_en (in)
         1    0.5600    0.0060    0.0193    0.1739 v hold5904/Y (BUFx2_ASAP7_75t_R)
         2    2.6543    0.0102    0.0147    0.1886 v hold5905/Y (BUFx2_ASAP7_75t_R)
                                        0.1890   data arrival time
                                        0.1668   clock at u_mac_array.g_unit[3].u_mac.product_ii[26]$_DFF_P_/CLK
                              0.0080    0.1748   clock uncertainty
                              0.0086    0.1834   library hold time
                                        0.0055   slack (MET)

In the functional mode the worst hold at FF is +7.1 ps.

Accumulate loops
----------------

The own check on the flow's parasitics at SS (``make own-acc-loop``), each loop timed from its register back to itself; every bit is one register deep:

==========================================  ======  ==========
accumulator                                 bits    slack ps
==========================================  ======  ==========
u_mac_array.g_unit[0].u_mac.acc_im          40      14.0
u_mac_array.g_unit[0].u_mac.acc_re          40      22.7
u_mac_array.g_unit[1].u_mac.acc_im          40      24.2
u_mac_array.g_unit[1].u_mac.acc_re          40      27.2
u_mac_array.g_unit[2].u_mac.acc_im          40      17.1
u_mac_array.g_unit[2].u_mac.acc_re          40      38.9
u_mac_array.g_unit[3].u_mac.acc_im          40      17.4
u_mac_array.g_unit[3].u_mac.acc_re          40      13.1
==========================================  ======  ==========

With sign-off's parasitics the loops' worst is +22.5 ps (timing classes above); the flow's extraction is the more pessimistic (below).

The flow's timer against sign-off
---------------------------------

The power-recovery stage, the last of the flow, reads setup at SS +10.5 ps and hold at FF +7.5 ps in both modes; sign-off gives +16.2 ps, and +7.1 ps (functional) and +5.5 ps (shift). Hold agrees within 2 ps; setup differs by 5.7 ps. Traced on the development build of the same layout: the flow's timer (the router's own), with sign-off's parasitics of each corner read into the same database, gives +16.2 ps of setup at SS, +7.1 ps of hold at FF in the functional mode and +6.7 ps in the shift mode, so the two timers agree and the difference is the extraction. Both extract with the kit's rules and the platform's via resistances (setting the via resistances again changed nothing); the router's extraction gives the nets more capacitance, 61.1 pF against 55.5 pF over all nets, 10.8% more at the median net, and counts half as much of it as coupling. The flow thus errs on the safe side: the power-recovery stage's floor of 10 ps leaves about 16 ps at sign-off. Release 1.3's stage read setup about 6 ps worse than sign-off for the same reason.

Power
-----

Sign-off's power check on the workload (12.2 us at TT, 1.0 GHz) gave 27.602 mW. The SRAM macros' part is 16.670 mW (their Liberty power at 1.0 GHz, 2.670 mW, and the stated 14.0 mW, which is given at 900 MHz), so the standard cells draw 10.932 mW, within the 11.90 mW allowed; release 1.3's 9.742 mW at 900 MHz is 10.824 mW at 1.0 GHz for the same energy a cycle, so the standard cells take 1.0% more energy a cycle. With the stated SRAM power scaled to 1.0 GHz (4.44 mW for each 256x256 and 1.67 mW for each 256x32, 15.556 mW) the total would be 29.158 mW, an estimate. ``make power-report`` split the run (runs/power-release-1.4.rst; release 1.3's in runs/power-release-1.3.rst):

====================  =========================  =========================  ======================  ======================
group                 release 1.3, 900 MHz (mW)  release 1.4, 1.0 GHz (mW)  leakage SS, 1.3 (mW)    leakage SS, 1.4 (mW)
====================  =========================  =========================  ======================  ======================
clock network         2.331                      2.617                      0.062                   0.065
registers             4.611                      5.040                      0.106                   0.099
combinational logic   2.800                      3.274                      0.247                   0.309
SRAM macros           16.479                     16.670                     0.773                   0.773
total                 26.221                     27.602                     1.188                   1.246
====================  =========================  =========================  ======================  ======================

==========================  =========================  =========================
unit                        release 1.3, 900 MHz (mW)  release 1.4, 1.0 GHz (mW)
==========================  =========================  =========================
decoder                     0.103                      0.113
sequencer                   0.052                      0.057
history                     0.082                      0.099
state pipeline              0.614                      0.676
MAC units 0 to 3            6.299                      7.067
MAC array control           1.157                      1.297
reciprocal                  0.411                      0.462
output buffer               0.227                      0.253
clock tree above the gates  0.796                      0.907
==========================  =========================  =========================

Static drop
-----------

Sign-off's ir check, with the stated macro power of 900 MHz: VDD 0.59% (4.13 mV) and VSS 0.675% (4.72 mV), both worst at ``u_history.g_bank[0].u_bank.u_macro``; the limit is 3%. Scaled by the ratio of the block's currents with the macro power at 1.0 GHz, 29.158 / 27.602 = 1.056, the drop is about 0.62% and 0.71%; if the drop at the worst point came from the macro alone, it would scale by 1.111, to 0.66% and 0.75%. Both are estimates; sign-off's check ran only at the stated power.

Before and after
----------------

====================================  ====================================  ====================================
figure                                release-1.3 (9f01521), 900 MHz        release-1.4 (0d553d1), 1.0 GHz
====================================  ====================================  ====================================
verdict                               SIGNOFF OPEN                          SIGNOFF OPEN
checks passed                         30                                    30
setup slack, SS, func                 +16.9 ps                              +16.2 ps
hold slack, FF, func and shift        +4.7 ps                               +5.5 ps
mean clock arrival, SS / TT / FF      286 / 211 / 168 ps                    257 / 191 / 154 ps
insertion delay, SS / TT / FF (own)   319.5 / 233.6 / 185.7 ps              290.9 / 214.4 / 173.5 ps
skew, SS / TT / FF (own check)        39.2 / 25.2 / 18.0 ps                 36.3 / 24.9 / 20.5 ps
port registers from the mean, SS      12.7 ps (own 13.9)                    16.1 ps (func 9.1; own 9.8)
static drop, VSS / VDD                0.66% / 0.58%                         0.68% / 0.59%
SLVT share                            5.0%                                  6.8%
accumulate loops, worst (own)         +12.7 ps                              +13.1 ps
power, workload at TT                 26.2 mW                               27.6 mW
standard-cell power, workload at TT   9.74 mW                               10.93 mW
standard-cell leakage, SS 100 C       0.42 mW                               0.47 mW
utilization                           52.78%                                52.89%
DRC, LVS                              clean                                 clean
synthesized cells                     43,976 (43,970 in sign-off's          44,381 (44,375 in sign-off's
                                      count)                                count)
goal: 256-link sweep (at most 4,096)  3,911 cycles                          3,911 cycles
goal: die area (at most 29,917 um2)   29,916 um2                            29,916 um2
line and branch coverage              98.2% / 96.1%                         98.2% / 96.1%
mutants, all / control                25 of 30 / 18 of 20                   25 of 30 / 18 of 20, same survivors
spare cells in use                    0 of 288                              0 of 288 (every register within
                                                                            29.5 um)
view check                            pass (every port within 0.7 ps)       pass (every port within 0.7 ps)
equivalence check                     pass (9,966 registers, 261 s)         pass (9,966 registers, 191 s)
====================================  ====================================  ====================================

The port-register figure of sign-off (``port_skew_ns``) is the larger of the two modes; in release 1.4 it comes from the shift mode, where every register is a port register (limit 500 ps), and the functional mode's is 9.1 ps (limit 50 ps; the specification's 30 ps is the own check's).

Flow
----

The stages ran as below in the release run (wall time, from the stage files' times; lint and the project's tests took 2.1 minutes before synthesis, and the own checks 8.5 minutes after the sign-off).

===============================  ==========  ==================================================================
stage                            time        result
===============================  ==========  ==================================================================
synthesis                        22 s        44,381 cells, 9,960 registers, 12.3% SLVT
floorplan, scan swap, grid       6 s         9,960 flops swapped
placement, scan stitch, spares   22 s        two free sites beside each clock gate
clock tree and repair            78 s        insertion 301 ps at SS by the tree builder
routing                          52 s        global route 0 overflow, detailed route 0 violations
finishing                        18 s        fill, extraction
ECO                              16 s        no repair needed (setup +11.3 ps, hold +7.0 ps in the flow)
power recovery                   165 s       6,514 cells LVT to RVT, 2,035 from SLVT, 1,190 smaller
GDS                              7 s
release 1.3 rebuilt (start)      308 s       DEF byte for byte release 1.3's (sha256 1b5da788...)
hand-off views and their check   3.1 min     every port within 0.7 ps
sign-off                         10.2 min    the longest check, ir, ended at 612 s
===============================  ==========  ==================================================================

Frozen check
------------

The start is release 1.3's routed layout, rebuilt from commit 9f01521. Sign-off kept ports, pins, pin order and outline::

    PASS  frozen       4 of 4 items passed
    ports, pins, pin_order, outline: 0 changes
    cells_added=11897 cells_removed=11440 cells_resized=10835 cells_moved=39271 nets_rerouted=67226

The cell figures count a new layout against the old one, as intended. The feed points were rebuilt equal to signoff/feeds.toml (``rebuilt`` PASS).

Function
--------

The RTL is release 1.3's (no file under rtl/ changed), and so are the testbench and its cases, which sign-off's lock check compares with the locked copies. ``make release-compare`` ran release 1.3's, 1.2's, 1.1's and 1.0's testbenches on their own RTL and on this one: against release 1.3 all twelve runs were equal at every port in every cycle (48 runs in all passed). All twelve bench runs passed on the RTL at the new period, and gate-level simulation of all twelve passed on the synthesized netlist and on the final netlist. Coverage is 98.2% of lines and 96.1% of branches. Sign-off's equivalence check proved the final netlist's 44 outputs, 9,966 registers and 706 macro inputs equal to the synthesized netlist; its rtl check passed with 891 of 29,653 compare points resting on 20,000 random cycles, as in earlier releases. ``make unit-isolation`` passed with the border times made at 1,000 ps: the decoder's one-gate change touched only the decoder (7 cells added, 8 removed, 84 changed).

Releases stay buildable: in this session release 1.3 was rebuilt by ``make start`` (byte-equal DEF), release 1.2 by release 1.3's own ``make start`` in its tree (DEF sha256 54831ec8..., byte-equal; it rebuilds release 1.1 inside), and release 1.0 by ``make release-1.0`` (DEF sha256 de3c7602..., byte-equal, 184 s).

Views, own checks and mutants
-----------------------------

The hand-off views were written from the final layout, one corner a session. The view check passed: every port's slack on a view lies within 0.7 ps of the layout's at every corner (the largest is ``out_data[21]``'s setup at SS). Own checks: scan shift through all eight chains, four-state reset, spare cells (24 clusters, every register within 29.5 um, none in use), clock at each corner (insertion 290.9, 214.4 and 173.5 ps), SLVT 6.82% and the accumulate loops (+13.1 ps) passed; utilization failed at 52.89% against its band of 53.5 to 54.5%, as listed in tb/pending. The mutant screen drew the same 30 and 20 mutants as in release 1.3 and left the same survivors (14, 17, 19, 22 and 25; 93 and 98 in control logic), with the same proof limits (prlimit --cpu=20 and 17) in its command lines.

Not checked
-----------

The SRAMs have typical views only, and their stated power is given at 900 MHz, so power, drop and timing through them are estimates; the drop at 1.0 GHz is scaled by hand, not run. The frozen check compares ports, pins, pin order and outline; the new placement, tree and routing are judged by the other checks. ``signoff run --release`` was not run, since the mutants stay open. The spares' largest distance, 29.5 um, lies close to the 30 um limit.
