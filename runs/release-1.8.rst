Release 1.8, from an empty build folder
=======================================

Release 1.8 adds the derivative ``csi_predictor_tall``: release 1.7's product RTL, synthesized netlist, clock, modes and ports, laid out in a portrait outline about 1.2 times as tall as wide for a second modem's slot, with macro and pin places of its own (the specification's section on the derivative). The product and ``csi_predictor_ram32`` stay as released in 1.7. At commit a3b3ea4, in a fresh clone beside the project with an empty build folder (``build/`` a link to an empty cache folder), ``make VARIANT=tall signoff`` ran the project's lint and tests, synthesis, the whole flow, release 1.7's product rebuilt by ``make VARIANT=tall start``, the views, the whole sign-off and the own checks. Beside it ``make synth gds start views`` and ``make VARIANT=ram32 synth gds start views`` built the product and ``csi_predictor_ram32``; once the derivative's sign-off had ended, ``make signoff`` ran the product's tests, sign-off and own checks, and after it ``make VARIANT=ram32 signoff``, so that one whole sign-off ran at a time. 15 cores, the flow at 4 threads.

csi_predictor_tall
------------------

``make VARIANT=tall signoff`` gave **SIGNOFF OPEN** for ``csi_predictor_tall``: 30 checks passed, the record check among them (its rows of runs/signoff.csv, recorded from the development sign-off of the same layout, run r18-6), sign-off's power and ir, the frozen check against release 1.7's product, equivalence and the RTL check, and all four goals (sweep 3,911 cycles, die 28,889 um2, cell area 7,671.3 um2 against at most 7,791, cell power 10.229 mW against at most 10.394); the mutants stay open as the tool item of tb/pending, with the product's draw, verdicts and survivors::

    PASS  grid         7 of 7 items passed, 135 s
    PASS  macros       11 of 11 items passed, 219 s
    PASS  coverage     3 of 3 items passed, 226 s
    PASS  equiv        6 of 6 items passed, 312 s
    PASS  slack        36 of 36 items passed, 333 s
    PASS  frozen       2 of 2 items passed, 347 s
    OPEN  mutants      1 of 2 items passed, 413 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  lvs          7 of 7 items passed, 513 s
    PASS  routing      6 of 6 items passed, 594 s
    PASS  gatesim      24 of 24 items passed, 666 s
    PASS  power        3 of 3 items passed, 758 s
    PASS  drc          3 of 3 items passed, 766 s
    PASS  ir           2 of 2 items passed, 916 s
    PASS  rtl          7 of 7 items passed, 928 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_sweep_cycles=3911 synth_cells=44474 die_area_um2=28889 core_area_um2=27434 cell_area_um2=7671.3
             wire_length_um=3.3175e+05 power_mw=26.899 period_ns=1 setup_slack_ns=0.010325 hold_slack_ns=0.006137
             timed_endpoints=52032 cell_power_mw=10.229
    SIGNOFF OPEN csi_predictor_tall (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, faults

Its final DEF is byte for byte the development build's of run r18-5 (sha256 d7214c69...), from which runs/signoff.csv was recorded and the pictures drawn, and ``make VARIANT=tall start`` rebuilt release 1.7's product from ebd5277 byte for byte (dd9375e6..., 1,038 s beside the other builds). The project's tests passed first, ``make VARIANT=tall release-compare`` among them (release 1.5's twelve runs equal at every port every cycle). ``make VARIANT=tall unit-isolation`` passed on the development build (only the decoder may differ, and every other unit kept its cells and connections); it was not part of the release run. The view check passed (every port within 0.9 ps of the layout), and so did every own check: scan shift through all eight chains of 1,245 flip-flops, four-state reset, utilization 53.72% with the die's height 1.194 times its width, spare clusters (every register within 24.2 um), the clock at each corner, SLVT 8.4%, the accumulate loops (+12.5 ps worst), power (10.228 mW of standard cells, limit 10.394 mW) and drop (0.601% and 0.708%). The whole ``make VARIANT=tall signoff`` took 77 minutes with the other configurations' builds beside it.

Outline
-------

``make outline VARIANT=tall`` derives flow/outline_tall.tcl from the product's outline (scripts/derive_outline.py ``--portrait 1.2``) for 54% utilization at 7,740 um2 of standard cells expected, the figure from which the product's outline was derived, plus the taps at release 1.4's share of the core (84.7 um2) and the 6,990.5 um2 of macros. The die's height is 1.2 times its width and the core margin 2.16 um, which gives a core of 150.845 by 181.879 um; the height is then set to whole 8-row groups (84 groups, 672 rows, 181.440 um) and the width to the sites that give 54% (2,800 sites, 151.200 um). The die is 155.520 by 185.760 um (28,889 um2, against the product's 28,890 um2 and the goal's 29,917 um2), its height 1.194 times its width. The layout fills the core to 53.72% (own check), with 7,671.3 um2 of standard cells (sign-off) and 74.6 um2 of taps.

The pins keep the product's edges, layers, shapes and order along each edge. The 44 ``in_*`` pins keep the product's spacing, centred on the decoder's cells in the chosen arrangement's placement (y 79.4 um; run r18-2), from 74.556 to 84.252 um. The 44 ``out_*`` pins stand 0.192 um apart, the product's least gap, centred on the 13.248 um of the east edge below the state macros (4.668 to 12.924 um). The 17 scan pins are scaled along the narrower south edge (5.196 to 150.300 um, ``scan_en`` at 77.868 um, the middle being 77.760 um). ``core_clk`` and ``core_rst_n`` keep their places at the lower-left corner. On the final layout the decoder's cells centre at y 72.6 um, 6.8 um below the west group's middle: the decoder follows the sequencer and the MAC array as well as its pins, and its middle 80% (y 65.3 to 80.2 um) still spans the lower half of the group.

Arrangements weighed
--------------------

Both arrangements were laid out to the clock tree on release 1.7's synthesized netlist in the derived outline (runs r18-1 and r18-2, figures with the placement's estimate; the product's column is release 1.7's development build at the same stages):

=================================================  ==============  ==============  ==============
figure                                             north row       east column     product,
                                                                                   release 1.7
=================================================  ==============  ==============  ==============
state bus, half-perimeter at placement (um)        20,530          16,387          17,844
history banks' pins to the decoder, mean (um)      67.2            65.0            65.9
global route at placement, first routes over       55              188             1,679
capacity (gcell edges); 0 at the end in all
total wire at placement's global route (um)        434,080         418,536         455,222
clock insertion / skew at SS after the tree (ps)   298.8 / 42.5    279.9 / 26.0    325.0 / 31.5
setup after the tree, the flow's worst (ps)        +18.6 (ports)   +25.4           +17.7
                                                                   (multipliers)
=================================================  ==============  ==============  ==============

The north row keeps the product's arrangement narrowed: the state macros against the north edge facing each other across the state pipeline's channel, the east one flush with the east edge. The east column stacks them against the east edge, both with their pins facing west, so that the state pipeline lies along their face. The east column was chosen for its 20% shorter state bus, 3.6% shorter routes and a tree 19 ps faster with 16 ps less skew; the specification's section on the derivative gives the full table with every timing class. runs/floorplan_tall_north.png and runs/floorplan_tall_east.png show the two placements, and runs/placement_tall.png, runs/layout_tall.png and runs/clock_tree_tall.png the final layout.

Two development runs followed the choice. In the first whole flow (run r18-3) the two state macros abutted, and the router left two shorts and a spacing violation at the low word's lowest pin, 48 nm above the high word's obstruction; the high word now stands 0.192 um lower. The next layout (run r18-4) closed with +10.2 ps of setup, but sign-off read its hold at FF at +3.5 ps on ``in_type[1]`` where the flow read +5.4 ps, 1.9 ps optimistic: the flow picks the port budgets' reference register before it reads the parasitics. The derivative's flow now times its ports' hold 3 ps tighter as well as their setup (``port_hold_margin``), and its layout (run r18-5) reads +6.1 ps in both timers.

Area
----

Sign-off's ``cell_area_um2`` (standard cells without taps, ``make area-report``) against release 1.7's product:

======================================  ===============  ===============  ==========
kind                                    product 1.7      tall 1.8         change
                                        cells, um2       cells, um2       (um2)
======================================  ===============  ===============  ==========
scan flip-flops                         9,960  3,642.0   9,960  3,652.1   +10.1
clock gates                             362    131.3     362    122.2     -9.1
clock tree buffers                      350    55.4      315    51.0      -4.4
hold buffers                            777    58.2      364    29.6      -28.6
repair buffers (rebuffer)               822    48.9      652    43.0      -5.9
slew buffers (load_slew)                778    72.2      632    67.4      -4.8
port buffers                            105    7.8       105    8.2       +0.4
spare cells                             312    33.9      312    33.9      0.0
logic of the units and the top level    34,066 3,664.2   34,064 3,663.7   -0.5
standard cells                          47,532 7,713.9   46,766 7,671.3   -42.6
taps                                    2,963  86.4      2,559  74.6      -11.8
======================================  ===============  ===============  ==========

The derivative holds 0.55% less standard-cell area than the product, where its target allowed 1% more (at most 7,791 um2). It has about half the product's hold buffers (364 against 777); the cause was not traced. Its 672 rows are one piece each, since every macro stands against an edge of the core, where the product's two state macros cut 330 of its 568 rows into two pieces (898 in all): 404 fewer taps and end caps.

Power
-----

Sign-off's power check on the workload at TT at 1.0 GHz (``make VARIANT=tall power-report`` on the release run; runs/power-release-1.8-tall.rst lists every register bank), against release 1.7's product (runs/power-release-1.7.rst):

====================================  ============  ============  ==========
group or unit                         product 1.7   tall 1.8      change
                                      (mW)          (mW)          (mW)
====================================  ============  ============  ==========
clock network                         2.431         2.463         +0.032
registers                             4.707         4.768         +0.061
combinational logic                   3.053         2.998         -0.055
standard cells                        10.190        10.229        +0.039
SRAM macros, Liberty and stated       16.670        16.670        0.000
total                                 26.861        26.899        +0.038
decoder                               0.111         0.110         -0.001
sequencer                             0.057         0.059         +0.002
history                               0.088         0.084         -0.004
state pipeline                        0.384         0.385         +0.001
MAC units 0 to 3                      7.078         7.202         +0.124
array control                         1.313         1.147         -0.166
reciprocal                            0.240         0.241         +0.001
output buffer                         0.226         0.226         0.000
clock tree, top                       0.694         0.774         +0.080
====================================  ============  ============  ==========

The standard cells draw 0.4% more than the product's, where the target allowed 2% (at most 10.394 mW; own power check 10.228 mW). The MAC units' registers and the top of the clock tree draw a little more and the array control less; the units' split follows the netlist's names, so buffers between units land where their driver is.

Timing
------

Setup at SS in the functional mode is +10.3 ps (target +10 ps); hold is +6.1 ps at FF in both modes. Every class of setup endpoints at SS with the final parasitics (``make VARIANT=tall timing-classes CLASS_THRESHOLD=1000``), worst slack in ps, with release 1.7's product:

==============  ==========  ==========  ==============================================================
class           product     tall        description
==============  ==========  ==========  ==============================================================
multiplier      10.9        10.3        multipliers (operands to the four product registers)
state_pipeline  10.2        10.5        state pipeline (forget, renormalisation, update)
mac_other       13.7        10.5        other MAC datapath (sums, combine, narrowing)
reciprocal      12.6        12.1        reciprocal
acc_loop        14.7        12.5        accumulate loops (acc_re, acc_im back to themselves)
decoder_seq     59.9        13.3        decoder and sequencer
clock_gate      68.3        17.5        clock-gate enables
history         26.6        23.5        history
mac_words       25.4        23.9        MAC results to the word registers
ports           21.6        25.7        ports in or out
decoder_state   37.9        25.8        decoder queue to the state pipeline (configuration writes)
state_fanout    75.2        28.0        state to the MAC units (state pipeline registers to the MAC array)
output_buffer   19.8        41.5        output buffer
mac_control     78.8        203.9       MAC array control (counts, links, scalars)
sram_write      473.5       506.6       SRAM writes and addresses (registers to a macro's pins)
sram_read       664.7       657.6       SRAM reads (a macro's read data to registers)
top             813.0       838.6       registers of the top level (reset synchroniser)
==============  ==========  ==========  ==============================================================

The power-recovery stage takes every class down towards its floor, so more classes stand near +10 ps than in the product. The layout would close at SS with the same uncertainty up to a period of 989.7 ps, 1.0104 GHz, set by the multipliers.

The worst setup path at SS (sign-off's report; times in ns), a multiplier of MAC unit 1::

    Startpoint: u_mac_array.g_unit[1].u_mac.operand_a_re[2]$_DFF_P_
    Endpoint: u_mac_array.g_unit[1].u_mac.product_rr[23]$_DFF_P_
                                          0.2719 ^ operand_a_re[2]/CLK (SDFHx4_ASAP7_75t_SL), behind u_clock_gate
         7   5.8517    0.0277    0.0563    0.3283 ^ operand_a_re[2]/QN
    ...  an AOI211, OAI21, XOR2, an AND2 to 17 loads and an INVx1 repair buffer to 16 loads (69 ps),
         then a chain of full adders, AO and majority gates
         1   0.6828    0.0155    0.0613    1.1852 ^ u_mac._140539395021_/Y (XOR2x2_ASAP7_75t_R)
                                          1.1852   data arrival time
                                          1.2260 ^ product_rr[23]/CLK, behind u_clock_gate
                              -0.0330    1.1930   clock uncertainty
                               0.0312    1.2242   clock reconvergence pessimism
                              -0.0286    1.1956   library setup time
                                          0.0103   slack (MET)

The worst hold path at FF, the same in both modes, is a write data bit into the low word's state macro, which needs the macro's 50 ps of hold::

    Startpoint: u_state.write_lo[198]$_SDFF_PP0_
    Endpoint: u_state.u_state_lo.u_macro (wd_in[198])
          0.1358 ^ write_lo[198]/CLK (SDFHx2_ASAP7_75t_R), behind u_gate_write
          0.1990 v wd_in[198], through one INVx1
          0.1480 ^ u_state_lo.u_macro/clk, behind the macro's gate
          0.0080 clock uncertainty, -0.0131 clock reconvergence pessimism, 0.0500 library hold time
          0.0061 slack (MET)

Each accumulate loop at SS with the final parasitics (own check ``acc-loop``; every bit one register deep), slack in ps:

===========================================  ====  ========  ========
accumulator                                  bits  product   tall
===========================================  ====  ========  ========
u_mac_array.g_unit[0].u_mac.acc_im           40    19.9      18.1
u_mac_array.g_unit[0].u_mac.acc_re           40    25.4      12.5
u_mac_array.g_unit[1].u_mac.acc_im           40    20.7      27.1
u_mac_array.g_unit[1].u_mac.acc_re           40    14.7      19.6
u_mac_array.g_unit[2].u_mac.acc_im           40    39.5      28.6
u_mac_array.g_unit[2].u_mac.acc_re           40    19.3      34.0
u_mac_array.g_unit[3].u_mac.acc_im           40    30.2      19.7
u_mac_array.g_unit[3].u_mac.acc_re           40    23.6      17.5
===========================================  ====  ========  ========

Clock
-----

The clock enters at the lower-left corner (``core_clk`` at x 0.042, y 2.172 um). The own clock checks, with the SRAM clock pins as sinks; the latest sink is the one that sets the insertion, with its distance from the entry (Manhattan), and the product's release 1.7 in brackets:

======  ==============  ===========  ===================  ===================  ================================================
corner  insertion (ps)  skew (ps)    mean register        port registers from  latest sink
                                     arrival (ps)         the mean (ps)
======  ==============  ===========  ===================  ===================  ================================================
SS      280.7 (316.4)   32.5 (33.7)  250.6 (279.7)        10.9 (9.7)           ``u_mac_array.g_word_depth[4].word[18][12]`` at
                                                                               x 51.5, y 92.6 um, 141.9 um from the entry
TT      207.0 (233.1)   25.3 (23.8)  184.9 (205.7)        7.2 (6.9)            ``u_state.state_row[255]`` at x 113.6, y 136.1
                                                                               um, 247.5 um
FF      167.6 (186.8)   21.8 (21.6)  147.6 (164.0)        6.2 (5.9)            ``u_state.state_row[255]``, as at TT
======  ==============  ===========  ===================  ===================  ================================================

The farthest clock sink from the entry is the low word's state macro's clock pin at x 120.1, y 183.3 um, 301.2 um away, against the product's 312.3 um (a renormalization register at x 159.3, y 155.2 um): the half-perimeters of the two dies differ by less than 1 um, and the product's farthest registers lay further east. The latest sinks lie behind clock gates and the tree's branches, not at the far corner. Sign-off's clock check agrees: mean arrival 250.6 ps at SS, port registers within 10.9 ps of it, clock slew at most 34.8 ps at TT.

Drop
----

Sign-off's ir check with the stated macro power: VDD 0.57% (4.02 mV) at history bank 1 (x 6.34, y 118.6 um) and VSS 0.64% (4.47 mV) at history bank 0 (x 6.34, y 162.4 um), against 3% (the product's release 1.7: 0.59% and 0.51%, both at history bank 0). The own drop check reads 0.601% and 0.708%, 5% and 11% above sign-off. The grid stage's rail check passed: no rail runs more than two strap pitches without a via up.

The flow's timer against sign-off
---------------------------------

================================  =============================  ========================
figure                            tall, flow / sign-off (ps)     flow minus sign-off (ps)
================================  =============================  ========================
setup at SS, functional           +10.1 / +10.3                  -0.2
hold at FF, functional and shift  +6.1 / +6.1                    0.0
================================  =============================  ========================

Both within 3 ps, and the flow is not optimistic; the flow prints one decimal. On run r18-4, before the ports' hold margin, the flow read hold 1.9 ps optimistic.

Frozen check
------------

``make VARIANT=tall start`` rebuilt release 1.7's product from ebd5277 byte for byte (DEF sha256 dd9375e6...). Sign-off kept the ports and the pin order, and left out the pin shapes' places and the outline, which change by design::

    PASS  frozen  2 of 2 items passed; ports: 0 changes; pin_order: 0 changes
          cells_added=2666 cells_removed=3432 cells_resized=7253 cells_moved=44106 nets_rerouted=53764

The cell figures count a netlist laid out again in another outline against its start, as intended. The feed points were rebuilt equal to signoff/feeds_tall.toml (``rebuilt`` PASS).

Before and after
----------------

The derivative against release 1.7's product, row by row as release 1.7's record compares its configurations:

====================================  ========================  ========================
figure                                product 1.7 (ebd5277)     tall 1.8
====================================  ========================  ========================
verdict                               SIGNOFF OPEN              SIGNOFF OPEN
checks passed                         30                        30
setup slack, SS, func                 +10.2 ps                  +10.3 ps
hold slack, FF, func and shift        +5.3 ps                   +6.1 ps
mean clock arrival, SS / TT / FF      280 / 206 / 164 ps        251 / 185 / 148 ps
insertion delay, SS / TT / FF (own)   316.4 / 233.1 / 186.8 ps  280.7 / 207.0 / 167.6 ps
skew, SS / TT / FF (own check)        33.7 / 23.8 / 21.6 ps     32.5 / 25.3 / 21.8 ps
port registers from the mean, SS      own 9.7 ps                own 10.9 ps
static drop, VSS / VDD (sign-off)     0.51% / 0.59%             0.64% / 0.57%
SLVT share                            9.1%                      8.4%
accumulate loops, worst (own)         +14.7 ps                  +12.5 ps
power, workload at TT                 26.86 mW                  26.90 mW
standard-cell power, workload at TT   10.19 mW                  10.23 mW
standard-cell leakage, SS 100 C       0.52 mW                   0.49 mW
standard-cell area (sign-off)         7,713.9 um2               7,671.3 um2
utilization                           53.91%                    53.72%
die, core                             28,890 um2, 27,436 um2    28,889 um2, 27,434 um2
die, width x height                   183.222 x 157.680 um      155.520 x 185.760 um
SRAM macros                           4 x 256x32, 2 x 256x256   the same
DRC, LVS                              clean                     clean
synthesized cells (sign-off count)    44,474                    44,474
cells in the layout (no fill, taps)   47,532                    46,766
routed wire                           359,266 um                331,745 um
goal: 256-link sweep (at most 4,096)  3,911 cycles              3,911 cycles
goal: die area (at most 29,917 um2)   28,890 um2                28,889 um2
goal: cell area                       at most 7,730 um2, met    at most 7,791 um2, met
goal: cell power                      at most 10.645 mW, met    at most 10.394 mW, met
line and branch coverage              98.3% / 96.2%             98.3% / 96.2%
mutants, all / control                25 of 30 / 18 of 20       25 of 30 / 18 of 20
spare cells in use                    0 of 288 (27.0 um)        0 of 288 (24.2 um)
view check                            pass (every port within   pass (every port within
                                      0.6 ps)                   0.9 ps)
equivalence check                     pass                      pass
flow's timer against sign-off, setup  0.0 ps                    0.2 ps pessimistic
flow's timer against sign-off, hold   0.7 ps optimistic         0.0 ps
highest closing frequency             1.0103 GHz (state         1.0104 GHz (multipliers)
                                      pipeline)
====================================  ========================  ========================

The product and csi_predictor_ram32
-----------------------------------

Both were rebuilt in the same release run and signed off whole, one after the other once the derivative's sign-off had ended. Their final DEFs are byte for byte release 1.7's: the product's dd9375e6... and ``csi_predictor_ram32``'s 50d5a069..., so the flow changes of this release (the derivative's settings and the ports' hold margin, which is none for both) leave them as released. Their starts were rebuilt byte for byte too: release 1.5 from 5df49c6 (d02b4aef..., 881 s) and release 1.6's derivative from 2677858 (b849df99..., 970 s), both beside the other builds.

==================================  ===========================================  ===========================================
figure                              product (``make signoff``)                   csi_predictor_ram32 (``make VARIANT=ram32
                                                                                 signoff``)
==================================  ===========================================  ===========================================
verdict                             SIGNOFF OPEN, 30 passed, open: mutants       SIGNOFF OPEN, 30 passed, open: mutants
final DEF against release 1.7       byte for byte (dd9375e6...)                  byte for byte (50d5a069...)
figures against release 1.7         equal: cell area 7,713.9 um2, power          equal: cell area 7,701.5 um2, power
                                    26.861 mW (cells 10.190 mW), setup +10.2     50.358 mW (cells 10.262 mW), setup +10.5
                                    ps, hold +5.3 ps                             ps, hold +6.1 ps
release comparison                  72 runs, releases 1.5 to 1.0, pass           12 runs, release 1.5, pass
view check                          pass                                         pass
own checks                          all pass (power 10.190 mW, drop 0.655% and   all pass (power 10.262 mW, drop 0.709% and
                                    0.555%)                                      0.657%)
time                                build, start and views 38 min beside the     build, start and views 39 min beside the
                                    others; tests, sign-off and own checks 41    others; tests, sign-off and own checks
                                    min                                          41 min
==================================  ===========================================  ===========================================

Stages
------

Wall time of each stage of ``make VARIANT=tall signoff`` in the release run, from the stage files' times; the product's and ``csi_predictor_ram32``'s builds ran beside it, so each stage took longer than alone.

===============================  ==========  =============================================================
stage                            time        result
===============================  ==========  =============================================================
lint and the project's tests     3.7 min     the comparison with release 1.5 (12 runs), the gated banks'
                                             assertions, the mutant proofs, unit tests
synthesis                        32 s        44,480 cells, the product's netlist
floorplan, scan swap, grid       6 s         the portrait outline, 20 feed points a rail, the rail check
placement, scan stitch, spares   36 s        density 0.55
clock tree and repair            115 s
routing                          83 s        detailed route 0 violations
finishing and ECO                101 s       fill, OpenROAD's extraction
power recovery                   582 s       2,345 cells resized, 1,466 buffers removed, 10 put back
GDS                              19 s
release 1.7 rebuilt (start)      1,038 s     byte for byte (dd9375e6...)
hand-off views and their check   5.9 min     every port within 0.9 ps of the layout
sign-off                         15.5 min    the longest check, rtl, ended at 928 s
own checks                       18.9 min    power and drop among them
===============================  ==========  =============================================================

Not checked
-----------

The SRAMs have typical views only, and their stated power is given at 900 MHz, so power, drop and timing through them are estimates. The two arrangements were judged on the placement's estimate after the tree, each run once, and the north row was not routed. The west pins were centred once, on the decoder of the east column's trial placement; on the final layout the decoder lies 6.8 um lower, and the centring was not repeated. The port hold margin was set from one layout's difference and weighed at one value. Releases 1.0 to 1.6 were not rebuilt in this session; release 1.7's product was, in the release run, and so were releases 1.5 and 1.6's derivative as the starts of the other configurations. ``signoff run --release`` was not run for any configuration, since the mutants stay open.
