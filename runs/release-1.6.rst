Release 1.6, from an empty build folder
=======================================

Release 1.6 holds two configurations. The product, ``csi_predictor``, is release 1.5 unchanged: its layout rebuilt at the release commit is byte for byte release 1.5's. The derivative, ``csi_predictor_ram32``, builds the two state memories from eight 256x32 slices each, so that the block holds twenty ``fakeram7_256x32`` and no 256x256 macro, with the product's function, clock, ports and edges in an outline of its own. The specification's derivative section gives its targets, the two floorplans that were judged and the flow's settings. At commit 2677858, in a fresh clone beside the project with an empty build folder (``build/`` a link to an empty cache folder), ``make signoff`` ran for the product, and beside it ``make VARIANT=ram32 synth gds start views`` built the derivative; once the product's sign-off had ended, ``make VARIANT=ram32 signoff`` ran the derivative's tests, sign-off and own checks, so that one whole sign-off ran at a time. 15 cores, the flow at 4 threads.

Product
-------

``make signoff`` gave **SIGNOFF OPEN** for ``csi_predictor``: 30 checks passed, the record check among them, with the figures of release 1.5 (runs/release-1.5.rst), and the mutants open as the tool item of tb/pending::

    PASS  slack        36 of 36 items passed, 209 s
    OPEN  mutants      1 of 2 items passed, 230 s
    PASS  equiv        6 of 6 items passed, 230 s
    PASS  frozen       2 of 2 items passed, 237 s
    PASS  power        3 of 3 items passed, 579 s
    PASS  ir           2 of 2 items passed, 708 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_sweep_cycles=3911 synth_cells=44375 die_area_um2=28890 core_area_um2=27436 cell_area_um2=7691.9
             power_mw=27.565 period_ns=1 setup_slack_ns=0.010703 hold_slack_ns=0.006048 timed_endpoints=52020
    SIGNOFF OPEN csi_predictor (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, faults

Its final DEF is byte for byte release 1.5's (sha256 d02b4aef...), and ``make start`` rebuilt release 1.4's layout from 0d553d1 byte for byte (sha256 6d1c3833..., 504 s), the start of its frozen check as before. The shared stages that changed for the derivative (the build folders, the floorplan's macro count, the recovery stage's transition limit and the port budgets' margin, both off for the product) leave the product's layout as it was. The view check and every own check passed, the new power and drop checks among them (10.894 mW of standard cells against sign-off's 10.895; drop 0.656% and 0.556% against sign-off's 0.589% and 0.510%). ``make ci`` passed in a fresh clone with an empty home folder at the release commit (798 s, both configurations).

Derivative
----------

The derivative's ``make VARIANT=ram32 signoff`` gave **SIGNOFF OPEN** for ``csi_predictor_ram32``: 28 checks passed, the record check among them (its rows of runs/signoff.csv), both goals met (sweep 3,911 cycles, die 29,069 um2), and three items open as tool items of tb/pending: the mutants, at 25 of 30 with release 1.5's survivors and proof limits, and sign-off's power and ir checks, which stop before they run on the locked power of a 256x256 macro that the derivative does not hold::

    PASS  slack        36 of 36 items passed, 243 s
    PASS  frozen       2 of 2 items passed, 262 s
    PASS  equiv        6 of 6 items passed, 263 s
    OPEN  mutants      1 of 2 items passed, 284 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  gatesim      24 of 24 items passed, 502 s
    OPEN  power        0 of 1 items passed, 582 s
    OPEN  ir           0 of 1 items passed, 582 s
    PASS  drc          3 of 3 items passed, 590 s
    PASS  rtl          7 of 7 items passed, 745 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_sweep_cycles=3911 synth_cells=44341 die_area_um2=29069 core_area_um2=27610 cell_area_um2=7679.4
             period_ns=1 setup_slack_ns=0.010361 hold_slack_ns=0.005741 timed_endpoints=52300
    SIGNOFF OPEN csi_predictor_ram32 (not signed off): 28 passed; open: mutants, power, ir; not applicable: antenna, levels, faults

The view check passed (views, layout, netlist, parasitics and feed points agree on all 107 port bits at every corner), and so did every own check: scan shift through all eight chains, four-state reset, utilization 53.51%, spare clusters (every register within 26.4 um), the clock at each corner, SLVT 8.8%, the accumulate loops (+14.7 ps worst), power (11.033 mW of standard cells) and drop (1.281% on VDD, 0.656% on VSS).

Its final DEF is byte for byte the development build's (sha256 b849df99...), from which runs/signoff.csv's derivative rows were recorded and the pictures drawn (runs/layout_ram32.png, placement_ram32.png, clock_tree_ram32.png).

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

``make outline VARIANT=ram32`` derived the outline from release 1.0's for 54% utilization at 7,800 um2 of standard cells expected and the twenty macros' 7,022.4 um2 placed as flow/macros_ram32.tcl places them: core 180.036 x 153.360 um (27,610 um2), die 184.356 x 157.680 um (29,069 um2, 1.169:1), the product's height and 1.134 um wider. Two arrangements were judged after placement and the clock tree (the specification's derivative section): a block of sixteen slices in the product's state macro area, and a split with the low word's slices below the north edge and the high word's flipped on the south edge. The split was chosen, since its state bus is 57% shorter (28,144 against 65,726 um of half-perimeter at placement), it needs less placement density (0.467 against 0.532) and it routes without overflow where the block left a gcell edge over capacity. Utilization on the final layout is 53.51% (band 53.5 to 54.5%): the outline's expected 7,800 um2 was 121 um2 above the 7,679.4 um2 reached, as release 1.5's estimate was above its own.

Area
~~~~

The standard cells take 7,679.4 um2 (sign-off's ``cell_area_um2``; target at most 7,846 um2), 12.5 um2 less than release 1.5's 7,691.9, and 7,751.4 um2 with taps (``make area-report VARIANT=ram32``):

======================================  ==============  ==============  ==========
kind                                    release 1.5     derivative      change
                                        cells, um2      cells, um2      (um2)
======================================  ==============  ==============  ==========
scan flip-flops                         9,960  3,652.2  9,960  3,643.2  -9.0
clock gates                             358    120.2    358    120.3    +0.1
clock tree buffers                      334    54.3     321    55.2     +0.9
hold buffers                            640    52.2     581    43.7     -8.5
repair buffers (rebuffer)               715    46.4     985    59.2     +12.8
slew buffers (load_slew)                740    70.3     708    68.3     -2.0
port buffers                            105    7.8      105    7.8      0.0
spare cells                             312    33.9     312    33.9     0.0
logic of the units and the top level    34,002 3,654.5  33,869 3,647.6  -6.9
standard cells                          47,166 7,691.9  47,199 7,679.4  -12.5
taps                                    2,963  86.4     2,469  72.0     -14.4
======================================  ==============  ==============  ==========

The fan-out to sixteen more macros cost less than the 2% allowed: the address and control nets of a word run along one row of slices, and the repair added 270 buffers there and elsewhere, while hold, slew and logic took slightly less. The taps are fewer (not traced further; the tap distance is the product's).

Timing
~~~~~~

Setup at SS in the functional mode is +10.4 ps (target +10 ps) and hold at FF +5.7 ps in both modes. Every class of setup endpoints at SS, with the final parasitics (``make timing-classes VARIANT=ram32 CLASS_THRESHOLD=1000``):

==============  ======  ======  ==============================================================
class           ends    worst   description
                        (ps)
==============  ======  ======  ==============================================================
state_pipeline  3,457   10.4    state pipeline (forget, renormalisation, update)
multiplier      1,024   10.5    multipliers (operands to the four product registers)
mac_other       3,418   11.9    other MAC datapath (sums, combine, narrowing)
reciprocal      599     12.4    reciprocal
acc_loop        448     14.7    accumulate loops (acc_re, acc_im back to themselves)
mac_words       5,020   18.2    MAC results to the word registers
ports           125     20.7    ports in or out
history         222     26.4    history
decoder_state   419     27.8    decoder queue to the state pipeline (configuration writes)
decoder_seq     605     41.7    decoder and sequencer
clock_gate      355     63.3    clock-gate enables
output_buffer   2,792   70.1    output buffer
state_fanout    655     83.3    state to the MAC units (state pipeline registers to the MAC array)
mac_control     374     167.4   MAC array control (counts, links, scalars)
sram_write      840     224.3   SRAM writes and addresses (registers to a macro's pins)
sram_read       640     683.4   SRAM reads (a macro's read data to registers)
top             1       797.4   registers of the top level (reset synchroniser)
==============  ======  ======  ==============================================================

The state memories' reads (683.4 ps) and writes (224.3 ps) and the MAC results (18.2 ps) keep their margin with the slices; the state pipeline sets the limit. The layout would close at SS with the same uncertainty up to a period of 989.6 ps, 1.0105 GHz, set by the state pipeline, with the multipliers 0.1 ps behind.

The worst setup path at SS (sign-off's report; times in ns), in the state pipeline's forget step::

    Startpoint: u_state.g_entry[9].update_re[3]$_DFF_P_
    Endpoint: u_state.forget_result[316]$_DFF_P_
    Fanout    Cap      Slew     Delay      Time   Description
                                          0.2893 ^ update_re[3]/CLK (SDFHx1_ASAP7_75t_R), behind u_gate_capture
         9   7.2101  0.0989    0.1381    0.4274 v update_re[3]/QN
    ...  an OR2, an OA211, five full adders and an AO/OA carry tree
        12   8.0031  0.0879    0.0508    1.1522 ^ u_state._324500058449_/Y (AO21x1_ASAP7_75t_SL)
         1   0.5967  0.0190    0.0309    1.1831 ^ u_state._529686090904_/Y (AO331x1_ASAP7_75t_L)
                                          1.1832   data arrival time
                                          1.2451 ^ forget_result[316]/CLK, behind u_gate_forget
                              -0.0330    1.2121   clock uncertainty
                               0.0124    1.2245   clock reconvergence pessimism
                              -0.0310    1.1935   library setup time
                                          0.0104   slack (MET)

The worst hold path at FF, in both modes, is a write data bit of a low-word slice, which needs 50 ps of hold::

    Startpoint: u_state.write_lo[21]$_SDFF_PP0_
    Endpoint: u_state.u_state_lo.g_slice[0].u_macro
          0.1500 ^ write_lo[21]/CLK (SDFHx1_ASAP7_75t_R)
          0.1967 ^ QN
          0.2171 v u_state._838861148005_/Y (INVx1_ASAP7_75t_L)
          0.2243 v u_state.u_state_lo.g_slice[0].u_macro/wd_in[21]
          0.1675 ^ u_state.u_state_lo.g_slice[0].u_macro/clk, behind u_state_lo's gate and one BUFx12
          0.0080 clock uncertainty, -0.0069 reconvergence pessimism
          0.0500 library hold time
          0.0057 slack (MET)

Each accumulate loop at SS with the final parasitics (own check ``acc-loop``; every bit one register deep):

===========================================  ====  ========
accumulator                                  bits  slack ps
===========================================  ====  ========
u_mac_array.g_unit[0].u_mac.acc_im           40    16.4
u_mac_array.g_unit[0].u_mac.acc_re           40    22.5
u_mac_array.g_unit[1].u_mac.acc_im           40    14.7
u_mac_array.g_unit[1].u_mac.acc_re           40    17.1
u_mac_array.g_unit[2].u_mac.acc_im           40    28.9
u_mac_array.g_unit[2].u_mac.acc_re           40    30.2
u_mac_array.g_unit[3].u_mac.acc_im           40    15.5
u_mac_array.g_unit[3].u_mac.acc_re           40    15.3
===========================================  ====  ========

The clock tree (own clock checks; the SRAM clock pins behind their wrappers' gates count as sinks):

======  ==============  =========  ====================  =====================  ===================
corner  insertion (ps)  skew (ps)  mean register         port registers from    SRAM clock pins
                                   arrival (ps)          the mean (ps)          (ps)
======  ==============  =========  ====================  =====================  ===================
SS      305.0           51.0       268.3                 6.3                    231.0 to 247.3
TT      226.0           37.1       199.0                 7.7                    173.6 to 188.5
FF      182.5           28.8       159.5                 8.5                    141.3 to 155.8
======  ==============  =========  ====================  =====================  ===================

The flow's timer against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ==============  ============  =============
figure                                 flow (ps)       sign-off      flow minus
                                                       (ps)          sign-off (ps)
=====================================  ==============  ============  =============
setup at SS, functional                +10.1           +10.4         -0.3
hold at FF, functional and shift       +5.8            +5.7          +0.1 at most
=====================================  ==============  ============  =============

The flow reads setup 0.3 ps worse than sign-off and hold within 0.1 ps (it prints one decimal). Its ports are timed 5 ps tighter than the budgets, since the register that sign-off takes as the ports' reference arrived 3.7 ps later at SS than the flow's on an earlier layout (the specification's derivative section); sign-off's worst port path at SS is 20.7 ps.

Power and drop
~~~~~~~~~~~~~~

Sign-off's power and ir checks stop on the derivative before they run: the locked limits state the power of ``fakeram7_256x256``, which the derivative does not hold (tool rows in tb/pending). The project's own checks stand in, with sign-off's workload activity from the same run (on release 1.5's layout they gave 10.894 mW of standard cells where sign-off gave 10.895 mW, and a drop about 10% above sign-off's). On the workload at TT at 1.0 GHz the standard cells draw 11.033 mW (target at most 11.22 mW), 0.139 mW more than release 1.5's by the same check on both layouts:

====================  ===========  ===========  ==========
group                 release 1.5  derivative   change
                      (mW)         (mW)         (mW)
====================  ===========  ===========  ==========
clock network         2.551        2.666        +0.115
registers             5.299        5.122        -0.177
combinational logic   3.045        3.245        +0.200
standard cells        10.894       11.033       +0.139
SRAM macros, Liberty  2.668        10.094       +7.426
SRAM macros, stated   14.000       30.000       +16.000
total                 27.562       51.127       +23.565
====================  ===========  ===========  ==========

====================================  ===========  ===========  ==========
unit (by the cell's name)             release 1.5  derivative   change
                                      (mW)         (mW)         (mW)
====================================  ===========  ===========  ==========
decoder                               0.106        0.105        -0.001
sequencer                             0.055        0.055        0.000
history                               0.060        0.064        +0.004
state pipeline                        0.623        0.614        -0.009
MAC units 0 to 3                      5.902        5.701        -0.201
MAC array control                     0.852        0.888        +0.036
reciprocal                            0.457        0.457        0.000
output buffer                         0.183        0.206        +0.023
no unit in the name (clock tree,      2.657        2.944        +0.287
repair and hold buffers)
standard cells                        10.894       11.033       +0.139
====================================  ===========  ===========  ==========

The clock network draws 0.12 mW more, to reach twenty SRAM clock pins, and the buffers without a unit 0.29 mW more, the clock tree's among them; the MAC units draw 0.20 mW less. The unit table was taken with the own power check at commit cd92432, which added it, on the release's layout and activity.

The static drop with each macro's stated power (1.5 mW, given at 900 MHz), by the own check: VDD 1.281% (8.97 mV) at ``clkbuf_leaf_15_core_clk`` (68.4, 47.25 um), and VSS 0.656% (4.59 mV) at ``u_state.u_state_hi.g_slice[2].u_macro``; the limit is 3%. Scaled by the ratio of the block's currents with the macro power at 1.0 GHz, (51.13 + 30 x 0.111) / 51.13 = 1.065, it is about 1.36% and 0.70%, estimates. The VDD figure lies in the first cell row above the south row's halo, whose rail has no via up to the M5 straps between x 40 and 130 um and is fed from its ends; one row higher the drop is about 1.8 mV. It is inside the limit, and the grid stage is the place to close that gap.

Frozen check
~~~~~~~~~~~~

The start is release 1.5's routed layout, rebuilt from commit 5df49c6 by ``make start VARIANT=ram32`` (DEF sha256 d02b4aef..., byte for byte release 1.5's). Sign-off kept ports and pin order, since the macros, the outline and the pin places change::

    PASS  frozen       2 of 2 items passed
    ports, pin_order: 0 changes
    cells_added=5597 cells_removed=5550 cells_resized=8953 cells_moved=41618 nets_rerouted=55991

Function
~~~~~~~~

The derivative's RTL is the product's but the state memory wrapper. ``make ram32-wrapper`` passed (the two wrappers alike over 20,512 cycles), and ``make release-compare VARIANT=ram32`` ran release 1.5's twelve testbench runs on its RTL, equal at every port in every cycle. Sign-off's bench (the 256-link sweep 3,911 cycles), gate-level simulation of all twelve runs on the synthesized and the final netlist, coverage (98.2% of lines, 96.1% of branches), the RTL check and equivalence passed. ``make unit-isolation VARIANT=ram32`` passed. Synthesis of the derivative differs from the product's beyond the state pipeline: with the same border times, the other units are sized otherwise (the decoder in 43 cells, the MAC array in 833), which unit isolation does not forbid. The mutants: 25 of 30 (control 18 of 20), with release 1.5's five survivors and the same proof limits; mutant 10, the write strobe inverted at one slice of the wrapper, was caught.

Before and after
----------------

The derivative against the product's release 1.5, row by row as release 1.5's record compares releases (figures of the derivative from release-1.6 at commit 2677858; power and drop by the project's own checks, since sign-off's do not run on it):

====================================  ====================================  ====================================
figure                                release-1.5 (5df49c6)                 release-1.6, derivative (2677858)
====================================  ====================================  ====================================
verdict                               SIGNOFF OPEN                          SIGNOFF OPEN
checks passed                         30                                    28 (power and ir open as tool items)
setup slack, SS, func                 +10.7 ps                              +10.4 ps
hold slack, FF, func and shift        +6.0 ps                               +5.7 ps
mean clock arrival, SS / TT / FF      274 / 201 / 160 ps                    268 / 199 / 160 ps
insertion delay, SS / TT / FF (own)   308.1 / 225.9 / 179.5 ps              305.0 / 226.0 / 182.5 ps
skew, SS / TT / FF (own check)        30.1 / 20.4 / 15.0 ps                 51.0 / 37.1 / 28.8 ps
port registers from the mean, SS      12.6 ps (func 5.7; own 5.7)           own 6.3 ps
static drop, VSS / VDD                0.51% / 0.59%                         0.66% / 1.28% (own check)
SLVT share                            7.8%                                  8.8%
accumulate loops, worst (own)         +16.2 ps                              +14.7 ps
power, workload at TT                 27.57 mW                              51.13 mW (own check)
standard-cell power, workload at TT   10.90 mW                              11.03 mW (own check)
standard-cell leakage, SS 100 C       0.47 mW                               0.50 mW
standard-cell area (sign-off)         7,691.9 um2                           7,679.4 um2
utilization                           53.83%                                53.51%
die, core                             28,890 um2, 27,436 um2                29,069 um2, 27,610 um2
SRAM macros                           4 x 256x32, 2 x 256x256               20 x 256x32
DRC, LVS                              clean                                 clean
synthesized cells                     44,381 (44,375 in sign-off's          44,361 (44,341 in sign-off's
                                      count)                                count)
cells in the layout (no fill, taps)   47,166                                47,199
goal: 256-link sweep (at most 4,096)  3,911 cycles                          3,911 cycles
goal: die area (at most 29,917 um2)   28,890 um2                            29,069 um2
line and branch coverage              98.2% / 96.1%                         98.2% / 96.1%
mutants, all / control                25 of 30 / 18 of 20, same survivors   25 of 30 / 18 of 20, same survivors
spare cells in use                    0 of 288 (every register within       0 of 288 (every register within
                                      26.7 um)                              26.4 um)
view check                            pass (every port within 0.7 ps)       pass
equivalence check                     pass (9,966 registers, 234 s)         pass (9,966 registers, 263 s)
flow's timer against sign-off, setup  0.6 ps pessimistic                    0.3 ps pessimistic
highest closing frequency             1.011 GHz (multipliers)               1.0105 GHz (state pipeline)
====================================  ====================================  ====================================

Stages
------

Wall time of each stage in the release run, from the stage files' times; the two configurations' builds ran side by side until the product's sign-off, so each stage took longer than alone.

===============================  ==========  ==========  =============================================================
stage                            product     derivative  result (derivative)
===============================  ==========  ==========  =============================================================
lint and the project's tests     3.2 min     1.0 min     the comparison with release 1.5 (12 runs) and the wrapper check
synthesis                        25 s        25 s        44,361 cells
floorplan, scan swap, grid       4 s         6 s         the derived outline, twenty macros, 9,960 flops swapped
placement, scan stitch, spares   37 s        30 s        density 0.55
clock tree and repair            118 s       101 s       twenty SRAM clock pins behind six gates
routing                          73 s        100 s       global route 0 overflow, detailed route 0 violations
finishing and ECO                65 s        92 s        fill, OpenROAD's extraction, no repair needed
power recovery                   399 s       382 s       2,047 buffers removed, threshold steps under the 100 ps
                                                         transition limit
GDS                              15 s        43 s
release rebuilt (start)          504 s       684 s       release 1.4 for the product, release 1.5 for the derivative,
                                                         each byte for byte
hand-off views and their check   5.1 min     4.9 min     every port agrees
sign-off                         11.8 min    12.4 min    the longest check, rtl, ended at 745 s
own checks                       16 min      15 min      power and drop among them
===============================  ==========  ==========  =============================================================

Not checked
-----------

Sign-off's power and ir checks did not run on the derivative; the project's own checks give its power and drop, and were compared with sign-off only on the product's layout. The SRAMs have typical views only, and their stated power is given at 900 MHz, so power, drop and timing through them are estimates; the drop at 1.0 GHz is scaled by hand. The arrangements were judged on the placement's parasitic estimate after the tree, and only the chosen one was routed and signed off. The recovery stage's settings were weighed once each on one layout. The derivative's grid leaves one cell row's VDD rail without vias to the straps above it over about 90 um (within the limit, not fixed). Releases 1.0 to 1.3 were not rebuilt in this session; release 1.4 and release 1.5 were, in the release run. ``signoff run --release`` was not run for either configuration, since items stay open.
