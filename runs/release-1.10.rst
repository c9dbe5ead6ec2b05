Release 1.10, from an empty build folder
========================================

Release 1.10 lays the speed grade ``csi_predictor_fast`` out again in release 1.7's product outline, with the product's pins, pin order, macro places and feed points, and recovers the standard-cell area that this outline leaves no room for (the specification's section on release 1.10). The grade's RTL and synthesized netlist are release 1.9's; the product, ``csi_predictor_ram32`` and ``csi_predictor_tall`` stay as released. At commit 4b5561c, in a fresh clone beside the project with an empty build folder (``build/`` a link to an empty cache folder), ``make VARIANT=fast synth gds``, ``make VARIANT=fast start`` and ``make synth gds`` ran side by side from 11:25; then ``make VARIANT=fast signoff`` ran the project's lint and tests, the views, the whole sign-off and the own checks, with ``make VARIANT=ram32 synth gds`` and then ``make VARIANT=tall synth gds`` beside it. At 12:10 the machine's disk filled (development builds of earlier sessions, the trial layouts of this release and the release run together), and every process ended: the grade's sign-off had given its verdict at 12:08 and its own checks were running, the product's ``make signoff`` was rebuilding release 1.5 for its frozen check, and ``csi_predictor_tall``'s build was under way. Once old caches had been removed, the run was resumed at 12:19 in the same clone and build folder: the grade's own checks ran again whole, release 1.5, release 1.6's derivative and release 1.7's product were rebuilt as the starts, ``csi_predictor_tall`` was built again, and ``make signoff``, ``make VARIANT=ram32 signoff`` and ``make VARIANT=tall signoff`` followed one at a time, each starting once the previous one's sign-off had given its verdict. 15 cores, the flow at 4 threads.

csi_predictor_fast
------------------

``make VARIANT=fast signoff`` gave **SIGNOFF OPEN** for ``csi_predictor_fast``: 30 checks passed, the record check among them (its rows of runs/signoff.csv, recorded from the development sign-off of the same layout, run r110-15), the rebuilt feed points (equal to signoff/feeds.toml), sign-off's power and ir at the product's 20 feed points a rail, the frozen check against release 1.7's product keeping ports, pins, pin order and outline, equivalence, the RTL check and gate-level simulation, and all four goals (sweep 3,911 cycles, die 28,890 um2, cell area 7,823.1 um2 against at most 7,850, cell power 11.423 mW against at most 11.439); the mutants stay open as the tool item of tb/pending, with the product's draw, changes, verdicts and survivors::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  bench        15 of 15 items passed, 107 s
    PASS  coverage     3 of 3 items passed, 246 s
    PASS  equiv        6 of 6 items passed, 299 s
    PASS  slack        36 of 36 items passed, 305 s
    PASS  frozen       4 of 4 items passed, 317 s
    OPEN  mutants      1 of 2 items passed, 341 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  lvs          7 of 7 items passed, 446 s
    PASS  gatesim      24 of 24 items passed, 460 s
    PASS  routing      6 of 6 items passed, 477 s
    PASS  clocks       10 of 10 items passed, 549 s
    PASS  power        3 of 3 items passed, 670 s
    PASS  drc          3 of 3 items passed, 674 s
    PASS  ir           2 of 2 items passed, 813 s
            note: static, with ideal supplies: VDD at the 20 points of power.sources; VSS at the 20 points
    PASS  rtl          7 of 7 items passed, 829 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_sweep_cycles=3911 synth_cells=45848 die_area_um2=28890 core_area_um2=27436
             cell_area_um2=7823.1 wire_length_um=3.4437e+05 power_mw=28.281 period_ns=0.909
             setup_slack_ns=0.012247 hold_slack_ns=0.004066 cell_power_mw=11.423
    SIGNOFF OPEN csi_predictor_fast (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, faults

Its final DEF is byte for byte the development build's of run r110-15 (sha256 7d3d0e9a...), from which runs/signoff.csv was recorded and the pictures drawn, and of run r110-14, whose settings the grade takes; ``make VARIANT=fast start`` rebuilt release 1.7's product from ebd5277 byte for byte (dd9375e6..., 869 s beside the other builds). The project's tests passed first, ``make VARIANT=fast release-compare`` among them (release 1.7's twelve runs, every beat equal). The view check passed (every port within 0.7 ps of the layout). The own checks, which the disk's filling had stopped, ran again whole in the resumed run and passed: scan shift through all eight chains of 1,245 flip-flops, four-state reset, utilization 54.31% with the die 1.162 times as wide as tall, spare clusters (every register within 24.9 um), the clock at each corner, SLVT 11.1%, the accumulate loops (+16.0 ps worst, every bit one register deep), power (11.423 mW of standard cells, limit 11.439 mW) and drop with the stated power scaled to 1.1 GHz at signoff/feeds.toml's 20 points a rail (0.766% and 0.649%), in 965 s.

Timing classes
--------------

Setup endpoints of the functional mode at SS by class, each counted once by the start and end of its worst path (``make timing-classes``, endpoints below +40 ps counted), worst slack in ps: release 1.9's grade and release 1.10's:

======================================================  ==============  ==============
class                                                   fast 1.9        fast 1.10
======================================================  ==============  ==============
reciprocal                                              +14.3           +12.2
state pipeline                                          +13.0           +13.2
multipliers                                             +13.2           +13.9
other MAC datapath                                      +12.5           +15.7
accumulate loops                                        +17.2           +16.0
ports                                                   +24.5           +19.1
history                                                 +17.1           +21.9
decoder and sequencer                                   +34.1           +22.6
decoder queue to the state pipeline                     +19.9           +25.3
MAC results to the word registers                       +21.4           +28.8
output buffer                                           +36.1           +30.5
clock-gate enables                                      +17.6           +31.5
state to the MAC units                                  above +40       above +40
MAC array control                                       above +40       above +40
endpoints below +40 ps                                  943             987
======================================================  ==============  ==============

Every class clears +12 ps. The power-recovery stage spends the slack above its floor, so nearly a thousand endpoints stand below +40 ps in both. The layout would close at SS with the same uncertainty up to a period of 896.8 ps, 1.1151 GHz, set by the reciprocal (release 1.9's grade: 1.1154 GHz, the other MAC datapath).

RTL and synthesis
-----------------

None changed. The grade reads the product's RTL files (designs/csi_predictor_fast.json) and release 1.9's border times at 909 ps; its synthesized netlist is release 1.9's grade's (45,848 cells by sign-off's count). The schedule for ``NUM_MAC`` 4, the reciprocal's 9 cycles, the registers (9,960) and the output latency are release 1.7's, and ``make VARIANT=fast release-compare`` finds every output beat of release 1.7's twelve runs equal in value, order and cycle on both RTLs (latency change 0 in every run).

Footprint
---------

The grade takes release 1.7's product outline file: die 183.222 by 157.680 um, core 178.902 by 153.360 um, every pin's edge, layer, shape and place, the pin order and the six macro places. The grid stage read the product's feed points from signoff/feeds.toml (``feed_points_file``), checked every point on an M9 strap of its net, wrote the file back unchanged and reported its floorplan drop there::

    under_mesh, VDD: 238 feed points on M9, worst static drop 6.99 mV (1.00%)
    under_mesh, VSS: 255 feed points on M9, worst static drop 7.53 mV (1.08%)
    floorplan, VDD: 20 feed points on M9, worst static drop 13.55 mV (1.94%)
    feed points of signoff/feeds.toml (20 and 20, columns at least 32.4 um apart): static drop at the
        floorplan 1.94% against the limit of 3.0% (cells spread evenly, estimate)
    the stage's own aim of 2.0% is not applied to given points: it allows for an estimate at activity
        0.10 with free-running SRAM clocks, 104.5 mW here, against 28.3 mW on the workload by sign-off

The stage was seen to fail on a copy of the file with one line missing its comma (``unread line``) and on one with a point moved 1.14 um off its strap (``lies on no M9 wire of its net``). The other configurations derive their pitch as before.

Area
----

Standard cells of the final layout by kind (``make VARIANT=fast area-report``), against release 1.7's product and release 1.9's grade:

===========================  ==============  ==============  ==============
kind                         product 1.7     fast 1.9        fast 1.10
                             (um2)           (um2)           (um2)
===========================  ==============  ==============  ==============
flip-flops                   3,642.0         3,651.9         3,655.2
clock gates                  131.3           124.4           125.0
clock tree                   55.4            56.1            53.5
hold buffers                 58.2            80.1            31.5
repair buffers               128.9           167.4           158.4
spare cells                  33.9            33.9            33.9
logic, MAC array             2,051.8         2,096.3         2,087.8
logic, state pipeline        1,216.8         1,264.4         1,259.7
logic, reciprocal            157.9           164.8           163.1
logic, output buffer         103.0           102.7           102.3
logic, other units and top   134.7           136.6           152.6
standard cells without taps  7,713.9         7,878.5         7,823.1
SLVT / LVT / RVT             555 / 1,215 /   665 / 1,408 /   702 / 1,317 /
                             5,944           5,805           5,804
===========================  ==============  ==============  ==============

The grade is 55.4 um2 smaller than release 1.9's, 48.6 um2 of it in hold buffers, and 109.2 um2 (1.4%) larger than the product. Flip-flops at drives x2 to x4 number 544 (release 1.9: 619, the product 268). The slack left would allow 10.2 um2 of downsizing and 72.6 um2 of buffer removal by slack alone (``make area-report``), which the power-recovery stage's floors and guards hold back.

Recovery runs
-------------

Each run's cause, fix and figures (runs/runs.rst rows r110-1 to r110-15; the specification's section on release 1.10):

========  ==============================================  =======================  ==========  ============  ===========
run       change                                          global route             cells       hold buffers  setup, hold
                                                                                   (um2)       (um2)         (flow, ps)
========  ==============================================  =======================  ==========  ============  ===========
r110-1    release 1.9's settings in the product's slot    routed                   7,903.9     102.2         +10.0, +6.1
r110-2    the state macros' gates one tree level up       routed                   7,958.6     67.4          +10.9, +6.0
r110-3    two levels up (skew at SS 86 ps)                2 M6 edges over          stopped
r110-4    setup repair spends slack for area              2 M6 edges over          stopped
r110-5    hold repair at 6 ps, recovery floor 3 ps        3 M6 edges over          stopped
r110-6    r110-2 and r110-5, M6 derated 0.15              2 M6 edges over          stopped
r110-7    r110-6 with light rebuilding of logic           3 M6 edges over          stopped
r110-8    r110-2 and r110-5, placement seed 2             routed                   7,822.2     32.6          +12.1, +5.5
r110-9    as r110-8, placement seed 3                     1 M6 edge over           stopped
r110-10   as r110-8, 200 congestion rounds                2 M6 edges over          stopped
r110-11   as r110-10, routability-driven placement        2 M6 edges over          stopped
r110-13   placement density 0.60 alone                    routed                   7,843.0     51.6          +12.5, +6.5
r110-14   r110-2, r110-5 and r110-13 together             routed                   7,823.1     31.5          +12.2, +4.0
========  ==============================================  =======================  ==========  ============  ===========

- Hold at the state macros (runs r110-1 to r110-3): the write data registers were clocked at FF 22.6 ps before the state macros' clock pins, behind the macros' own gates at the depth of the register leaves, and the SRAM model asks 50 ps of hold, so each of the 512 write data bits took about two hold buffers (691 of release 1.9's 1,042 hold buffers, 53 of its 80 um2). Fix: each macro gate takes its clock one level up the tree once the tree stands (``macro_gate_levels_up`` 1). Two levels took skew at SS to 86 ps.
- Hold margins (runs r110-5, r110-8, r110-14): hold repair aims at 6 ps and the power-recovery stage's hold floor is 3 ps, since the flow's hold equals sign-off's on the grade. With the gates lifted, hold buffers fell to 32.6 and 31.5 um2.
- Placement spread (runs r110-1 to r110-13): at density 0.55 the state pipeline spread east of the low word's state macro, whose pins face west, and its nets crossed the macro on M6; eight of eleven layouts stopped with one to three M6 edges one track over at the macro's faces, and derating M6 less, more congestion rounds and the placer's routability mode did not clear it. Fix: density 0.60 (run r110-12, placement alone: the tightest area of the route estimate 107% against 120%, the die above 100% 0.2% against 1.9%, worst setup slack before repair -84 ps against -256 ps). Density alone took 61 um2 (run r110-13).
- Dropped: synthesis for area (run r110-16: 11.9 um2 less in the netlist, within the spread of the repair between runs) and setup repair spending slack for area (run r110-4, stopped at the global route).

The power-recovery stage's margins (15 ps of setup kept over its floor of 10 ps; hold buffers removed where hold keeps 6 ps; hold floor 3 ps) rest on runs r110-8 and r110-14, which ended at +12.1 and +12.2 ps of setup and +5.5 and +4.0 ps of hold in the flow.

The flow's timer against sign-off
---------------------------------

Sign-off's timing group on every whole layout of the release's runs against the flow's own figures (``signoff run --only timing``, each with its own output folder; the release run's sign-off for the last row):

======================================  =================  ============  ================  ============
run                                     setup at SS, flow  flow minus    hold at FF, flow  flow minus
                                        / sign-off (ps)    sign-off      / sign-off (ps)   sign-off
======================================  =================  ============  ================  ============
r110-1, release 1.9's settings          +10.0 / +10.3      -0.3          +6.1 / +6.1       0.0
r110-2, gates one level up              +10.9 / +11.4      -0.5          +6.0 / +6.0       0.0
r110-8, with the hold aims, seed 2      +12.1 / +13.5      -1.4          +5.5 / +5.5       0.0
r110-13, density 0.60 alone             +12.5 / +12.7      -0.2          +6.5 / +6.5       0.0
r110-14, r110-15 and release-1.10       +12.2 / +12.2      0.0           +4.0 / +4.1       -0.1
======================================  =================  ============  ================  ============

Every difference is within 3 ps and none is optimistic, so the power-recovery stage's setup floor stays at 10 ps, with nothing to raise it by (R18). Run r110-1's layout was built again from its commit (67a2d5c) for this table, since its first build had been replaced; its flow figures came out the same.

Power
-----

Sign-off's power on the workload at TT at 1.1 GHz, by group and unit, against release 1.9's grade and release 1.7's product at 1.0 GHz (``make VARIANT=fast power-report``; runs/power-release-1.10-fast.rst holds the whole report):

==========================  =============  =============  =============
group or unit               product 1.7    fast 1.9       fast 1.10
                            (mW, 1.0 GHz)  (mW, 1.1 GHz)  (mW, 1.1 GHz)
==========================  =============  =============  =============
clock network               2.431          2.741          2.704
registers                   4.707          5.134          5.195
combinational logic         3.053          3.564          3.524
standard cells              10.190         11.439         11.423
SRAM macros, Liberty        2.670          2.858          2.858
SRAM macros, stated         14.000         14.000         14.000
total                       26.861         28.297         28.281
decoder                     0.111          0.123          0.126
sequencer                   0.057          0.068          0.066
history                     0.088          0.109          0.106
state pipeline              0.384          0.435          0.434
MAC array                   8.391          9.326          9.316
reciprocal                  0.240          0.277          0.278
output buffer               0.226          0.263          0.270
clock tree, top             0.694          0.840          0.827
standard-cell leakage,      0.519          0.621          0.636
SS 100 C
==========================  =============  =============  =============

The standard cells draw 0.016 mW (0.14%) less than release 1.9's grade, against a target of no more: the combinational logic, with 48.6 um2 fewer hold buffers, draws 0.040 mW less and the clock network 0.037 mW less, while the registers draw 0.061 mW more, a difference not traced.

Timing
------

Setup at SS in the functional mode is +12.2 ps (target +10 ps); hold is +4.1 ps at FF in both modes. The worst setup path at SS (sign-off's report; times in ns), in the reciprocal's Newton step::

    Startpoint: u_reciprocal.nr_x[1]$_DFFE_PP_
    Endpoint: u_reciprocal.rh8[9]$_DFF_P_
                                          0.2730 ^ nr_x[1]/CLK (SDFHx2_ASAP7_75t_SL), behind clockgate$_6
         6   5.8224    0.0450    0.0730    0.3460 v nr_x[1]/QN
    ...  AND2, INV to 14 loads, OA222, three full adders and 13 gates of carry logic, an AND2x4
         to 11 loads and a NAND2
                                          1.0680   data arrival time
                                          1.1311 ^ rh8[9]/CLK (SDFHx1_ASAP7_75t_R)
                              -0.0330    1.0981   clock uncertainty
                               0.0205    1.1186   clock reconvergence pessimism
                              -0.0384    1.0802   library setup time
                                          0.0122   slack (MET)

The worst hold path at FF, the same in both modes, is a scan link between two gated word banks of the MAC array::

    Startpoint: u_mac_array.g_word_depth[2].word[15][25]$_DFFE_PP_
    Endpoint: u_mac_array.g_word_depth[4].word[44][20]$_DFFE_PP_ (SI)
          0.1367 ^ word[15][25]/CLK (SDFHx1_ASAP7_75t_R), behind context gate 2 and clockgate$_74
          0.1752 v word[44][20]/SI, directly from QN
          0.1619 ^ word[44][20]/CLK, behind context gate 4 and clockgate$_164
          0.0080 clock uncertainty, -0.0057 clock reconvergence pessimism, 0.0069 library hold time
          0.0041 slack (MET)

Each accumulate loop at SS with the final parasitics (own check ``acc-loop``; every bit one register deep), slack in ps:

===========================================  ====  ========  ========
accumulator                                  bits  fast 1.9  fast 1.10
===========================================  ====  ========  ========
u_mac_array.g_unit[0].u_mac.acc_im           40    37.2      25.6
u_mac_array.g_unit[0].u_mac.acc_re           40    23.5      18.8
u_mac_array.g_unit[1].u_mac.acc_im           40    53.1      32.8
u_mac_array.g_unit[1].u_mac.acc_re           40    65.2      23.3
u_mac_array.g_unit[2].u_mac.acc_im           40    18.7      22.9
u_mac_array.g_unit[2].u_mac.acc_re           40    17.2      17.4
u_mac_array.g_unit[3].u_mac.acc_im           40    33.9      16.0
u_mac_array.g_unit[3].u_mac.acc_re           40    23.0      22.2
===========================================  ====  ========  ========

Clock
-----

The clock enters at the lower-left corner (``core_clk`` at x 0.042, y 2.172 um). The own clock checks, with the SRAM clock pins as sinks, and release 1.9's grade in brackets:

======  ==============  ===========  ===================  ===================
corner  insertion (ps)  skew (ps)    mean register        port registers from
                                     arrival (ps)         the mean (ps)
======  ==============  ===========  ===================  ===================
SS      286.5 (300.4)   57.5 (29.8)  246.6 (263.5)        8.5 (9.1)
TT      211.0 (221.0)   40.2 (18.2)  182.6 (195.6)        6.2 (6.2)
FF      170.3 (176.3)   31.4 (16.2)  146.3 (156.8)        5.2 (8.2)
======  ==============  ===========  ===================  ===================

The skew is wider on purpose: the two state macros' clock gates take their clock one level up the tree, so the macros' clock pins come 46 ps before the registers' median arrival at SS (20 ps at FF), and the skew counts the SRAM clock pins with the registers. Every input of the two macros keeps at least 392 ps of setup slack at SS, and their write data pins keep 12.7 ps of hold at FF with 31.5 um2 of hold buffers in the whole layout. The farthest clock sink from the entry is an output buffer register at the east edge (``u_output.fifo_entry[23][40]``, x 179.6, y 113.1 um), 290.5 um away (release 1.9: 312.2 um). Sign-off's clock check agrees: mean arrival 246.6 ps at SS, port registers within 8.7 ps, clock slew at most 36.4 ps at TT.

Drop
----

At the product's 20 feed points a rail, sign-off's ir check with the stated macro power (4.0 and 1.5 mW a macro, given at 900 MHz) reads VDD 0.60% (4.19 mV) at a clock buffer of MAC unit 0 (x 53.6, y 30.5 um) and VSS 0.53% (3.67 mV) at a clock buffer of MAC unit 2 (x 141.7, y 32.9 um), against 3% (release 1.9's grade at 30 points a rail: 0.51% and 0.47%; the product's release 1.7: 0.59% and 0.51%). The own drop check with the stated power scaled to 1.1 GHz (4.89 and 1.83 mW, grid load 31.39 mW at TT) reads 0.77% (5.36 mV) on VDD and 0.65% (4.54 mV) on VSS, both at history bank 0, from signoff/feeds.toml, 20 points a rail (release 1.9's grade: 0.62% and 0.54% at 30). Both checks record the points they fed.

Frozen check
------------

``make VARIANT=fast start`` rebuilt release 1.7's product from ebd5277 byte for byte (DEF sha256 dd9375e6...). Sign-off kept the ports, the pin shapes and places, the pin order and the outline::

    PASS  frozen  4 of 4 items passed; ports: 0 changes; pins: 0 changes; pin_order: 0 changes;
          outline: 0 changes
          cells_added=13405 cells_removed=12012 cells_resized=10857 cells_moved=35508 nets_rerouted=64593

The cell figures count a netlist synthesized at 909 ps and laid out again against the product's, as intended. The feed points were rebuilt equal to signoff/feeds.toml (``rebuilt`` PASS), and ``csi_predictor_feeds.toml`` of the views holds the same 20 points a rail.

Before and after
----------------

The grade against release 1.9's and release 1.7's product, row by row as release 1.9's record compares them:

====================================  ========================  ========================  ========================
figure                                product 1.7 (ebd5277)     fast 1.9 (7783195)        fast 1.10 (4b5561c)
====================================  ========================  ========================  ========================
verdict                               SIGNOFF OPEN              SIGNOFF OPEN              SIGNOFF OPEN
checks passed                         30                        30                        30
clock                                 1,000 ps                  909 ps                    909 ps
setup slack, SS, func                 +10.2 ps                  +12.5 ps                  +12.2 ps
hold slack, FF, func and shift        +5.3 ps                   +6.4 ps                   +4.1 ps
mean clock arrival, SS / TT / FF      280 / 206 / 164 ps        264 / 196 / 157 ps        247 / 183 / 146 ps
insertion delay, SS / TT / FF (own)   316.4 / 233.1 / 186.8 ps  300.4 / 221.0 / 176.3 ps  286.5 / 211.0 / 170.3 ps
skew, SS / TT / FF (own check)        33.7 / 23.8 / 21.6 ps     29.8 / 18.2 / 16.2 ps     57.5 / 40.2 / 31.4 ps
port registers from the mean, SS      own 9.7 ps                own 9.1 ps                own 8.5 ps
static drop, VSS / VDD (sign-off)     0.51% / 0.59%             0.47% / 0.51%             0.53% / 0.60%
SLVT share                            9.1%                      10.9%                     11.1%
accumulate loops, worst (own)         +14.7 ps                  +17.2 ps                  +16.0 ps
power, workload at TT                 26.86 mW (1.0 GHz)        28.30 mW (1.1 GHz)        28.28 mW (1.1 GHz)
standard-cell power, workload at TT   10.19 mW                  11.44 mW                  11.42 mW
standard-cell leakage, SS 100 C       0.52 mW                   0.62 mW                   0.64 mW
standard-cell area (sign-off)         7,713.9 um2               7,878.5 um2               7,823.1 um2
hold buffers (area report)            58.2 um2                  80.1 um2                  31.5 um2
utilization                           53.91%                    53.92%                    54.31%
die, core                             28,890 um2, 27,436 um2    29,197 um2, 27,735 um2    28,890 um2, 27,436 um2
die, width x height                   183.222 x 157.680 um      185.166 x 157.680 um      183.222 x 157.680 um
SRAM macros                           4 x 256x32, 2 x 256x256   the same, the low word's  the same, at the product's
                                                                state macro 1.922 um      places
                                                                east
feed points a rail                    20, 43.2 um apart         30, 32.4 um apart         20, 43.2 um apart (the
                                                                                          product's)
DRC, LVS                              clean                     clean                     clean
synthesized cells (sign-off count)    44,474                    45,848                    45,848
cells in the layout (no fill, taps)   47,532                    49,613                    48,925
routed wire                           359,266 um                364,580 um                344,366 um
goal: 256-link sweep (at most 4,096)  3,911 cycles              3,911 cycles              3,911 cycles
goal: die area (at most 29,917 um2)   28,890 um2                29,197 um2                28,890 um2
goal: cell area                       at most 7,730 um2, met    at most 8,331 um2, met    at most 7,850 um2, met
goal: cell power                      at most 10.645 mW, met    at most 12.33 mW, met     at most 11.439 mW, met
line and branch coverage              98.3% / 96.2%             98.3% / 96.2%             98.3% / 96.2%
mutants, all / control                25 of 30 / 18 of 20       25 of 30 / 18 of 20       25 of 30 / 18 of 20
spare cells in use                    0 of 288 (27.0 um)        0 of 288 (26.0 um)        0 of 288 (24.9 um)
view check                            pass (every port within   pass (every port within   pass (every port within
                                      0.6 ps)                   0.7 ps)                   0.7 ps)
equivalence check                     pass                      pass                      pass
flow's timer against sign-off, setup  0.0 ps                    0.5 ps pessimistic        0.0 ps
flow's timer against sign-off, hold   0.7 ps optimistic         0.0 ps                    0.1 ps pessimistic
highest closing frequency             1.0103 GHz (state         1.1154 GHz (other MAC     1.1151 GHz (reciprocal)
                                      pipeline)                 datapath)
====================================  ========================  ========================  ========================

The other configurations
------------------------

The same release run rebuilt the three released configurations from the release commit: ``make synth gds`` (881 s, beside the grade's build), ``make VARIANT=ram32 synth gds`` (1,056 s, beside the grade's sign-off) and ``make VARIANT=tall synth gds`` (552 s in the resumed run, since the first build was stopped by the full disk). Their final DEFs are byte for byte as released: the product's dd9375e6... (release 1.7), ``csi_predictor_ram32``'s 50d5a069... (release 1.7) and ``csi_predictor_tall``'s d7214c69... (release 1.8), and each configuration's grid stage rebuilt its committed feed points (signoff/feeds.toml, signoff/feeds_ram32.toml and signoff/feeds_tall.toml, each byte for byte). The grade's feed point setting, the macro gates' lift and the placement density are its own settings, so the flow's new code leaves the others as released. In the resumed run the starts were rebuilt byte for byte side by side: release 1.5 (d02b4aef..., 857 s), release 1.6's derivative (b849df99..., 882 s) and release 1.7's product for ``csi_predictor_tall`` (dd9375e6..., 1,070 s).

The first resumed attempt at the three sign-offs went wrong: the script's wait for a verdict read the line that the product's stopped run had left in the summary, so ``make VARIANT=ram32 signoff`` and ``make VARIANT=tall signoff`` started beside ``make signoff``; the three runs' mutant proofs met in their shared work folder, the product's and ``csi_predictor_ram32``'s tests failed before their sign-offs began and ``csi_predictor_tall``'s was stopped, so no two sign-off runs overlapped. From 12:49 they ran again one at a time, each starting once the previous sign-off had given its verdict:

- ``make signoff`` (2,713 s, its own checks beside the next sign-off's tests): **SIGNOFF OPEN**, 30 passed, open: mutants, with release 1.7's figures (cell area 7,713.9 um2, power 26.861 mW with 10.19 mW in standard cells, setup +10.2 ps, hold +5.3 ps, record 17 of 17, frozen against release 1.5 and rebuilt feed points passing); the view check (every port within 0.6 ps) and every own check passed (power 10.190 mW, drop 0.655% and 0.555%).
- ``make VARIANT=ram32 signoff``: **SIGNOFF OPEN**, 30 passed, open: mutants, with release 1.7's figures (cell area 7,701.5 um2, power 50.358 mW with 10.262 mW in standard cells, setup +10.5 ps, hold +6.1 ps, record 17 of 17); the view check and every own check passed (power 10.262 mW, drop 0.709% and 0.657%), in 2,437 s.
- ``make VARIANT=tall signoff``, not run whole in release 1.9: **SIGNOFF OPEN**, 30 passed, open: mutants, with release 1.8's figures (cell area 7,671.3 um2, power 26.899 mW with 10.229 mW in standard cells, setup +10.3 ps, hold +6.1 ps, record 17 of 17, frozen against release 1.7's product keeping ports and pin order); the view check and every own check passed (power 10.228 mW, drop 0.601% and 0.708%), in 2,370 s.

One whole sign-off ran at a time; the release run ended at 14:15. Each configuration's sign-off passed the rebuilt check on its committed feed points.

Stages
------

Wall time of each stage of the grade in the release run, from the stage files' times; the product's build and release 1.7's rebuild ran beside it, so each stage took longer than alone.

===============================  ==========  =============================================================
stage                            time        result
===============================  ==========  =============================================================
synthesis                        39 s        45,854 cells at 909 ps, 17.2% SLVT (release 1.9's netlist)
floorplan, scan swap, grid       7 s         the product's outline, its 20 feed points a rail read from
                                             signoff/feeds.toml, the rail check
placement, scan stitch, spares   35 s        density 0.60
clock tree and repair            127 s       the state macros' gates one level up
routing                          96 s        detailed route 0 violations
finishing and ECO                91 s        fill, OpenROAD's extraction
power recovery                   439 s       hold floor 3 ps, setup kept 15 ps over its floor
GDS                              13 s
release 1.7 rebuilt (start)      869 s       byte for byte (dd9375e6...)
lint and the project's tests     about 6     the beat comparison with release 1.7 (12 runs), the gated
                                 min         banks' assertions, the mutant proofs, unit tests
hand-off views and their check   about 4     every port within 0.7 ps of the layout
                                 min
sign-off                         13.8 min    the longest check, rtl, ended at 829 s
own checks                       16 min      in the resumed run; power and drop among them
===============================  ==========  =============================================================

``make ci`` passed in a fresh clone with an empty home folder at the release commit in 769 s (``make ci`` itself 766 s), its four legs side by side, beside the release run's grade sign-off.

Not checked
-----------

The SRAMs have typical views only, and their stated power is given at 900 MHz; sign-off counts it unscaled and the own drop check judges it scaled to 1.1 GHz, so power, drop and timing through the SRAMs are estimates. The grade's density of 0.60 routed in both of its whole layouts (runs r110-13 and r110-14), too few to say how often the global route would still run over at the low word's state macro; at 0.55 eight of eleven layouts did. The power-recovery stage's margins rest on two runs. The standard-cell power meets its target by 0.016 mW (0.14%), and the registers draw 0.061 mW more than in release 1.9's grade, which was not traced. Synthesis for area was judged on its netlist only (its layout was stopped in the power stage). Releases 1.0 to 1.6 were not rebuilt beyond the starts of the frozen checks (release 1.5, release 1.6's derivative and release 1.7's product). ``signoff run --release`` was not run, since the mutants stay open.
