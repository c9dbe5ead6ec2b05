Release 1.9, from an empty build folder
=======================================

Release 1.9 adds the speed grade ``csi_predictor_fast``: release 1.7's product RTL synthesized at 909 ps (1.1 GHz) with border times of its own and laid out in an outline derived for its area, with the product's ports, pins on the product's edges in the product's order, and the low word's state macro 1.922 um east (the specification's section on the speed grade). The product, ``csi_predictor_ram32`` and ``csi_predictor_tall`` stay as released. At commit 7783195, in a fresh clone beside the project with an empty build folder (``build/`` a link to an empty cache folder), ``make VARIANT=fast synth gds``, ``make VARIANT=fast start`` and ``make synth gds`` ran side by side; then ``make VARIANT=fast signoff`` ran the project's lint and tests, the views, the whole sign-off and the own checks, with ``make VARIANT=ram32 synth gds`` and then ``make VARIANT=tall synth gds`` beside it. Once the grade's sign-off had ended, ``make signoff`` and after it ``make VARIANT=ram32 signoff`` ran, so that one whole sign-off ran at a time; their starts were rebuilt beside the previous sign-off. 15 cores, the flow at 4 threads.

csi_predictor_fast
------------------

``make VARIANT=fast signoff`` gave **SIGNOFF OPEN** for ``csi_predictor_fast``: 30 checks passed, the record check among them (its rows of runs/signoff.csv, recorded from the development sign-off of the same layout, run r19-6), the rebuilt feed points, sign-off's power and ir, the frozen check against release 1.7's product, equivalence, the RTL check and gate-level simulation on the grade's netlists, and all four goals (sweep 3,911 cycles, die 29,197 um2, cell area 7,878.5 um2 against at most 8,331, cell power 11.439 mW against at most 12.33); the mutants stay open as the tool item of tb/pending, with the product's draw, changes, verdicts and survivors::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  bench        15 of 15 items passed, 100 s
    PASS  coverage     3 of 3 items passed, 240 s
    PASS  equiv        6 of 6 items passed, 340 s
    PASS  slack        36 of 36 items passed, 386 s
    PASS  frozen       2 of 2 items passed, 395 s
    OPEN  mutants      1 of 2 items passed, 480 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  lvs          7 of 7 items passed, 621 s
    PASS  routing      6 of 6 items passed, 836 s
    PASS  clocks       10 of 10 items passed, 947 s
    PASS  gatesim      24 of 24 items passed, 968 s
    PASS  drc          3 of 3 items passed, 1114 s
    PASS  power        3 of 3 items passed, 1118 s
    PASS  rtl          7 of 7 items passed, 1207 s
    PASS  ir           2 of 2 items passed, 1278 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_sweep_cycles=3911 bench_steady_sweep_cycles=3840 synth_cells=45848 die_area_um2=29197
             core_area_um2=27735 cell_area_um2=7878.5 wire_length_um=3.6458e+05 power_mw=28.297 period_ns=0.909
             setup_slack_ns=0.012489 hold_slack_ns=0.006353 timed_endpoints=52032 cell_power_mw=11.439
    SIGNOFF OPEN csi_predictor_fast (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, faults

Its final DEF is byte for byte the development build's of run r19-6 (sha256 e14ba38e...), from which runs/signoff.csv was recorded and the pictures drawn, and ``make VARIANT=fast start`` rebuilt release 1.7's product from ebd5277 byte for byte (dd9375e6..., 1,004 s beside the other builds). The project's tests passed first, ``make VARIANT=fast release-compare`` among them. The view check passed (every port within 0.7 ps of the layout), and so did every own check: scan shift through all eight chains of 1,245 flip-flops, four-state reset, utilization 53.92% with the die 1.174 times as wide as tall, spare clusters (every register within 26.0 um), the clock at each corner, SLVT 10.9%, the accumulate loops (+17.2 ps worst, every bit one register deep), power (11.439 mW of standard cells, limit 12.33 mW) and drop with the stated power scaled to 1.1 GHz (0.624% and 0.536%). The whole ``make VARIANT=fast signoff`` took 49 minutes after the grade's build and start, with the other configurations' builds beside it.

Timing classes
--------------

Setup endpoints of the functional mode at SS by class, each counted once by the start and end of its worst path (``make timing-classes``), worst slack in ps: release 1.7's product layout timed at 909 ps with its sign-off parasitics (run r19-1), attempt 1's routed layout before power recovery in the trial outline (run r19-2, endpoints below +40 ps counted), and the grade's final layout (endpoints below +40 ps counted):

======================================================  ==============  ==============  ==============
class                                                   release 1.7 at  attempt 1,      the grade,
                                                        909 ps          routed          final
======================================================  ==============  ==============  ==============
state pipeline                                          -80.8           +27.8           +13.0
multipliers                                             -80.1           +24.8           +13.2
reciprocal                                              -78.4           +38.6           +14.3
other MAC datapath                                      -77.3           +36.3           +12.5
accumulate loops                                        -76.3           above +40       +17.2
output buffer                                           -71.2           above +40       +36.1
ports                                                   -69.4           +24.3           +24.5
MAC results to the word registers                       -65.6           above +40       +21.4
history                                                 -64.4           above +40       +17.1
decoder queue to the state pipeline                     -53.1           above +40       +19.9
decoder and sequencer                                   -31.1           above +40       +34.1
clock-gate enables                                      -22.7           above +40       +17.6
state to the MAC units                                  -15.8           above +40       above +40
MAC array control                                       -12.2           above +40       above +40
endpoints below +10 ps (release 1.7) or +40 ps          2,146           98              943
======================================================  ==============  ==============  ==============

No class stayed below +10 ps on attempt 1's routed layout, so no class was re-timed in the RTL. The power-recovery stage then spends the slack above its floor, so the final layout has more endpoints below +40 ps than attempt 1 before recovery. The layout would close at SS with the same uncertainty up to a period of 896.5 ps, 1.1154 GHz, set by the other MAC datapath (the MAC array's frame select into a MAC unit's operand register).

RTL changes
-----------

None. The grade reads the product's RTL files (designs/csi_predictor_fast.json), so the MAC unit's pipeline points, the schedule for ``NUM_MAC`` 4 (F 15, chain 72, D 5, WB_REQ 48, LINK_DONE 54, OUT_START 68), the reciprocal's 9 cycles, the registers (9,960) and the output latency are release 1.7's. The locked bench's sweep takes 3,911 cycles (goal 4,096), and ``make VARIANT=fast release-compare`` finds every output beat of release 1.7's twelve runs equal in value, order and cycle on both RTLs, with ``in_ready`` equal in every cycle (latency change 0 in every run); with ``--corrupt-beat 5`` it fails all twelve runs.

Outline
-------

=======================================================  ==============  ==============
figure                                                   expected        measured
=======================================================  ==============  ==============
standard cells in release 1.5's outline (run r19-3)      7,829 um2       7,900.6 um2
utilization there                                        54.33%          54.59%
standard cells in the grade's outline (release run)      7,900 um2       7,878.5 um2
utilization there                                        54.00%          53.92%
=======================================================  ==============  ==============

The first expectation took attempt 1's area before power recovery in release 1.0's larger outline less the recovery stage's share on the product; in release 1.5's outline the layout came out 71 um2 larger, over the band. The grade's outline was then derived for 54% at that measured area: core 180.846 by 153.360 um (27,734.5 um2), die 185.166 by 157.680 um (29,197.0 um2), 1.174 times as wide as tall. With the product's macro places the global route after the tree stopped at three M6 edges one track over at the low word's state macro's west face (run r19-4); with that macro 1.922 um east, the tightest gcell after the tree stood at 93% with none over 100%.

Area
----

Standard cells of the final layout by kind (``make area-report``), against release 1.7's product:

===========================  ==============  ==============
kind                         product 1.7     fast 1.9
                             (um2)           (um2)
===========================  ==============  ==============
flip-flops                   3,642.0         3,651.9
clock gates                  131.3           124.4
clock tree                   55.4            56.1
hold buffers                 58.2            80.1
repair buffers               128.9           167.4
spare cells                  33.9            33.9
logic, MAC array             2,051.8         2,096.3
logic, state pipeline        1,216.8         1,264.4
logic, reciprocal            157.9           164.8
logic, output buffer         103.0           102.7
logic, other units and top   134.7           136.6
standard cells without taps  7,713.9         7,878.5
SLVT / LVT / RVT             555 / 1,215 /   665 / 1,408 /
                             5,944           5,805
===========================  ==============  ==============

The grade is 164.6 um2 (2.1%) larger, most of it in stronger and faster cells of the MAC array and the state pipeline and in repair and hold buffers; the flip-flops take larger drives (SDFHx2 to x4: 619 against 268).

Power
-----

Sign-off's power on the workload at TT at 1.1 GHz, by group and unit against release 1.7's product at 1.0 GHz (``make VARIANT=fast power-report``; runs/power-release-1.9-fast.rst holds the whole report):

==========================  =============  =============  ==========
group or unit               product 1.7    fast 1.9       ratio
                            (mW, 1.0 GHz)  (mW, 1.1 GHz)
==========================  =============  =============  ==========
clock network               2.431          2.741          1.128
registers                   4.707          5.134          1.091
combinational logic         3.053          3.564          1.167
standard cells              10.190         11.439         1.123
SRAM macros, Liberty        2.670          2.858          1.070
SRAM macros, stated         14.000         14.000         1.000
total                       26.861         28.297         1.053
decoder                     0.111          0.123          1.108
sequencer                   0.057          0.068          1.193
history                     0.088          0.109          1.239
state pipeline              0.384          0.435          1.133
MAC array                   8.391          9.326          1.111
reciprocal                  0.240          0.277          1.154
output buffer               0.226          0.263          1.164
clock tree, top             0.694          0.840          1.210
standard-cell leakage,      0.519          0.621          1.197
SS 100 C
==========================  =============  =============  ==========

At the same activity per cycle the standard cells would draw 1.1 times as much at 1.1 GHz (11.21 mW); the grade draws 2.1% more than that, from its larger and faster cells (leakage at SS 20% up, SLVT 10.9% of cells against 9.1%). The target is 12.33 mW (10% above the scaled product). Sign-off counts the SRAMs' stated power at its 900 MHz figure in both; scaled to 1.1 GHz it would add 3.1 mW to the grade's total, an estimate.

Timing
------

Setup at SS in the functional mode is +12.5 ps (target +10 ps); hold is +6.4 ps at FF in both modes. The worst setup path at SS (sign-off's report; times in ns), the MAC array's frame select into unit 0's operand register::

    Startpoint: u_mac_array.frame_hot[6]$_SDFF_PP0_
    Endpoint: u_mac_array.g_unit[0].u_mac.operand_b_im[4]$_DFF_P_
                                          0.2830 ^ frame_hot[6]/CLK (SDFHx2_ASAP7_75t_L)
        12  12.9292    0.0828    0.1116    0.3947 v frame_hot[6]/QN
    ...  an INV, a slew buffer to 11 loads, an AND2x4 to 33 loads and an OR2x2 to 30 loads (the
         operand select of the four units), then OA211, AO221 and AO221 into the operand register
                                          1.0918   data arrival time
                                          1.1528 ^ operand_b_im[4]/CLK, behind the unit's clock gate
                              -0.0330    1.1198   clock uncertainty
                               0.0113    1.1311   clock reconvergence pessimism
                              -0.0268    1.1042   library setup time
                                          0.0125   slack (MET)

The worst hold path at FF, the same in both modes, is a scan link between two gated banks::

    Startpoint: u_mac_array.g_unit[1].u_mac.combine_addend[10]$_DFF_P_
    Endpoint: u_mac_array.g_word_depth[1].word[4][15]$_DFFE_PP_ (SI)
          0.1416 ^ combine_addend[10]/CLK (SDFHx1_ASAP7_75t_R), behind unit 1's clock gate
          0.1850 v word[4][15]/SI, directly from QN
          0.1714 ^ word[4][15]/CLK, behind the context gate and clockgate$_130
          0.0080 clock uncertainty, -0.0066 clock reconvergence pessimism, 0.0059 library hold time
          0.0064 slack (MET)

Each accumulate loop at SS with the final parasitics (own check ``acc-loop``; every bit one register deep), slack in ps:

===========================================  ====  ========  ========
accumulator                                  bits  product   fast
                                                   1,000 ps  909 ps
===========================================  ====  ========  ========
u_mac_array.g_unit[0].u_mac.acc_im           40    19.9      37.2
u_mac_array.g_unit[0].u_mac.acc_re           40    25.4      23.5
u_mac_array.g_unit[1].u_mac.acc_im           40    20.7      53.1
u_mac_array.g_unit[1].u_mac.acc_re           40    14.7      65.2
u_mac_array.g_unit[2].u_mac.acc_im           40    39.5      18.7
u_mac_array.g_unit[2].u_mac.acc_re           40    19.3      17.2
u_mac_array.g_unit[3].u_mac.acc_im           40    30.2      33.9
u_mac_array.g_unit[3].u_mac.acc_re           40    23.6      23.0
===========================================  ====  ========  ========

Clock
-----

The clock enters at the lower-left corner (``core_clk`` at x 0.042, y 2.172 um). The own clock checks, with the SRAM clock pins as sinks, and the product's release 1.7 in brackets:

======  ==============  ===========  ===================  ===================
corner  insertion (ps)  skew (ps)    mean register        port registers from
                                     arrival (ps)         the mean (ps)
======  ==============  ===========  ===================  ===================
SS      300.4 (316.4)   29.8 (33.7)  263.5 (279.7)        9.1 (9.7)
TT      221.0 (233.1)   18.2 (23.8)  195.6 (205.7)        6.2 (6.9)
FF      176.3 (186.8)   16.2 (21.6)  156.8 (164.0)        8.2 (5.9)
======  ==============  ===========  ===================  ===================

The farthest clock sink from the entry is a register of the renormalization's first stage (``u_state.u_renorm.parts1[7][13]``) at x 159.4, y 155.0 um, 312.2 um away, against the product's 312.3 um. Sign-off's clock check agrees: mean arrival 263.5 ps at SS, port registers within 9.1 ps, clock slew at most 37.3 ps at TT.

Drop
----

Sign-off's ir check with the stated macro power (4.0 and 1.5 mW a macro, given at 900 MHz) at the grade's 30 feed points a rail: VDD 0.51% (3.55 mV) at a clock buffer of MAC unit 1 (x 118.7, y 23.0 um) and VSS 0.47% (3.31 mV) at a register of MAC unit 2 (x 149.6, y 67.5 um), against 3% (the product's release 1.7: 0.59% and 0.51%, at history bank 0). The own drop check with the stated power scaled to 1.1 GHz (4.89 and 1.83 mW, grid load 31.41 mW at TT) reads 0.62% (4.36 mV) on VDD and 0.54% (3.75 mV) on VSS, both at history bank 0; with ``IR_STATED_AT_PERIOD=2`` it fails as it should. The grid stage took a feed pitch of 32.4 um (the product 43.2 um), since its drop below the mesh at 909 ps (1.25%) left the mesh a pitch of at most 40.2 um, and its rail check passed.

The flow's timer against sign-off
---------------------------------

================================  =============================  ========================
figure                            fast, flow / sign-off (ps)     flow minus sign-off (ps)
================================  =============================  ========================
setup at SS, functional           +12.0 / +12.5                  -0.5
hold at FF, functional and shift  +6.4 / +6.4                    0.0
================================  =============================  ========================

Both within 3 ps, and the flow is not optimistic. The grade's flow picks the ports' reference register again after reading parasitics; OpenSTA cannot unset a delay with a reference pin, so the picks of a stage stand side by side and each port is timed against the tightest.

Frozen check
------------

``make VARIANT=fast start`` rebuilt release 1.7's product from ebd5277 byte for byte (DEF sha256 dd9375e6...). Sign-off kept the ports and the pin order, and left out the pin shapes' places and the outline, which change with the wider core::

    PASS  frozen  2 of 2 items passed; ports: 0 changes; pin_order: 0 changes
          cells_added=12858 cells_removed=10777 cells_resized=12213 cells_moved=36749 nets_rerouted=64596

The cell figures count a netlist synthesized again at 909 ps and laid out again against its start, as intended. The feed points were rebuilt equal to signoff/feeds_fast.toml (``rebuilt`` PASS).

Before and after
----------------

The grade against release 1.7's product, row by row as release 1.8's record compares its configurations:

====================================  ========================  ========================
figure                                product 1.7 (ebd5277)     fast 1.9
====================================  ========================  ========================
verdict                               SIGNOFF OPEN              SIGNOFF OPEN
checks passed                         30                        30
clock                                 1,000 ps                  909 ps
setup slack, SS, func                 +10.2 ps                  +12.5 ps
hold slack, FF, func and shift        +5.3 ps                   +6.4 ps
mean clock arrival, SS / TT / FF      280 / 206 / 164 ps        264 / 196 / 157 ps
insertion delay, SS / TT / FF (own)   316.4 / 233.1 / 186.8 ps  300.4 / 221.0 / 176.3 ps
skew, SS / TT / FF (own check)        33.7 / 23.8 / 21.6 ps     29.8 / 18.2 / 16.2 ps
port registers from the mean, SS      own 9.7 ps                own 9.1 ps
static drop, VSS / VDD (sign-off)     0.51% / 0.59%             0.47% / 0.51%
SLVT share                            9.1%                      10.9%
accumulate loops, worst (own)         +14.7 ps                  +17.2 ps
power, workload at TT                 26.86 mW (1.0 GHz)        28.30 mW (1.1 GHz)
standard-cell power, workload at TT   10.19 mW                  11.44 mW
standard-cell leakage, SS 100 C       0.52 mW                   0.62 mW
standard-cell area (sign-off)         7,713.9 um2               7,878.5 um2
utilization                           53.91%                    53.92%
die, core                             28,890 um2, 27,436 um2    29,197 um2, 27,735 um2
die, width x height                   183.222 x 157.680 um      185.166 x 157.680 um
SRAM macros                           4 x 256x32, 2 x 256x256   the same, the low word's state
                                                                macro 1.922 um east
feed points a rail                    20, 43.2 um apart         30, 32.4 um apart
DRC, LVS                              clean                     clean
synthesized cells (sign-off count)    44,474                    45,848
cells in the layout (no fill, taps)   47,532                    49,613
routed wire                           359,266 um                364,580 um
goal: 256-link sweep (at most 4,096)  3,911 cycles              3,911 cycles
goal: die area (at most 29,917 um2)   28,890 um2                29,197 um2
goal: cell area                       at most 7,730 um2, met    at most 8,331 um2, met
goal: cell power                      at most 10.645 mW, met    at most 12.33 mW, met
line and branch coverage              98.3% / 96.2%             98.3% / 96.2%
mutants, all / control                25 of 30 / 18 of 20       25 of 30 / 18 of 20
spare cells in use                    0 of 288 (27.0 um)        0 of 288 (26.0 um)
view check                            pass (every port within   pass (every port within
                                      0.6 ps)                   0.7 ps)
equivalence check                     pass                      pass
flow's timer against sign-off, setup  0.0 ps                    0.5 ps pessimistic
flow's timer against sign-off, hold   0.7 ps optimistic         0.0 ps
highest closing frequency             1.0103 GHz (state         1.1154 GHz (other MAC
                                      pipeline)                 datapath)
====================================  ========================  ========================

The other configurations
------------------------

The same release run rebuilt the three released configurations from the release commit, each beside the grade's build: ``make synth gds`` (992 s), ``make VARIANT=ram32 synth gds`` (1,193 s) and ``make VARIANT=tall synth gds`` (1,086 s). Their final DEFs are byte for byte as released: the product's dd9375e6... (release 1.7), ``csi_predictor_ram32``'s 50d5a069... (release 1.7) and ``csi_predictor_tall``'s d7214c69... (release 1.8). The grade's files (its design description, constraints, border times, settings, outline and macro arrangement) and the flow's port pick, which is off for them, leave them as released. Once the grade's sign-off had ended, ``make signoff`` ran the product's lint, tests (the comparisons with releases 1.5 to 1.0, 72 runs, among them), release 1.5 rebuilt by ``make start`` (byte for byte, 850 s, beside the grade's own checks), the views, the whole sign-off and the own checks, in 41 minutes: **SIGNOFF OPEN**, 30 passed, open: mutants, with release 1.7's figures (cell area 7,713.9 um2, power 26.861 mW with 10.19 mW in standard cells, setup +10.2 ps, hold +5.3 ps, record 17 of 17); the view check and every own check passed (power 10.190 mW, drop 0.655% and 0.555%). After it ``make VARIANT=ram32 signoff`` ran the same way (release 1.6's derivative rebuilt by ``make VARIANT=ram32 start`` byte for byte in 1,027 s, beside the product's sign-off): **SIGNOFF OPEN**, 30 passed, open: mutants, with release 1.7's figures (cell area 7,701.5 um2, power 50.358 mW, setup +10.5 ps, hold +6.1 ps, record 17 of 17); the view check and every own check passed (power 10.262 mW, drop 0.709% and 0.657%), in 38 minutes. One whole sign-off ran at a time. ``csi_predictor_tall``'s whole sign-off was not run in this release for want of time; its final DEF is byte for byte release 1.8's, which release 1.8's run signed off as SIGNOFF OPEN with the mutants alone.

Stages
------

Wall time of each stage of the grade in the release run, from the stage files' times; the product's, ``csi_predictor_ram32``'s and ``csi_predictor_tall``'s builds and release 1.7's rebuild ran beside it, so each stage took longer than alone.

===============================  ==========  =============================================================
stage                            time        result
===============================  ==========  =============================================================
synthesis                        41 s        45,854 cells at 909 ps, 17.2% SLVT
floorplan, scan swap, grid       8 s         the derived outline, 30 feed points a rail, the rail check
placement, scan stitch, spares   38 s        density 0.55
clock tree and repair            140 s
routing                          94 s        detailed route 0 violations
finishing and ECO                111 s       fill, OpenROAD's extraction
power recovery                   602 s       3,226 cells resized, 1,661 buffers removed, none put back
GDS                              12 s
release 1.7 rebuilt (start)      1,004 s     byte for byte (dd9375e6...)
lint and the project's tests     about 4.5   the beat comparison with release 1.7 (12 runs), the gated
                                 min         banks' assertions, the mutant proofs, unit tests
hand-off views and their check   about 4.5   every port within 0.7 ps of the layout
                                 min
sign-off                         21.3 min    the longest check, ir, ended at 1,278 s
own checks                       19 min      power and drop among them
===============================  ==========  =============================================================

Not checked
-----------

The SRAMs have typical views only, and their stated power is given at 900 MHz; sign-off counts it unscaled, and the own drop check judges it scaled to 1.1 GHz, so power, drop and timing through the SRAMs are estimates. Attempt 1 was laid out once, in a trial outline; the outline's two trials (release 1.5's, and the derived one with the product's macro places) and the macro move were each run once. The power-recovery margins of 15 ps and 8 ps were set from one failed run's figures and tried at one value. Releases 1.0 to 1.4 were not rebuilt in this session; release 1.7's product was, as the grade's frozen start and as the product's build, and so were release 1.5 and release 1.6's derivative as the starts of the product and ``csi_predictor_ram32``. ``csi_predictor_tall``'s layout was rebuilt byte for byte but not signed off whole in this release. ``signoff run --release`` was not run, since the mutants stay open.
