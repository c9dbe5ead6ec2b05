Release 1.7, from an empty build folder
=======================================

Release 1.7 gives four register banks that clocked every cycle an enable, as a power ECO in both configurations, and lays both out again in their released outlines with their macro places, pins and feed points. The product, ``csi_predictor``, comes from release 1.5's layout and the derivative, ``csi_predictor_ram32``, from release 1.6's. The derivative now reads limits of its own, so sign-off's power and ir checks judge it, and its grid joins the cell row above its south slices to the straps. At commit ebd5277, in a fresh clone beside the project with an empty build folder (``build/`` a link to an empty cache folder), ``make signoff`` ran for the product, and beside it ``make VARIANT=ram32 synth gds start views`` built the derivative; once the product's sign-off had ended, ``make VARIANT=ram32 signoff`` ran the derivative's tests, sign-off and own checks, so that one whole sign-off ran at a time. 15 cores, the flow at 4 threads.

Product
-------

``make signoff`` gave **SIGNOFF OPEN** for ``csi_predictor``: 30 checks passed, the record check among them (its rows of runs/signoff.csv, recorded from the development sign-off at ef08070), all four goals met (sweep 3,911 cycles, die 28,890 um2, cell area 7,713.9 um2 and cell power 10.19 mW), and the mutants open as the tool item of tb/pending::

    PASS  slack        36 of 36 items passed, 206 s
    PASS  equiv        6 of 6 items passed, 226 s
    PASS  frozen       4 of 4 items passed, 235 s
    OPEN  mutants      1 of 2 items passed, 250 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  gatesim      24 of 24 items passed, 318 s
    PASS  power        3 of 3 items passed, 492 s
    PASS  ir           2 of 2 items passed, 634 s
    PASS  rtl          7 of 7 items passed, 738 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_sweep_cycles=3911 synth_cells=44474 die_area_um2=28890 core_area_um2=27436 cell_area_um2=7713.9
             power_mw=26.861 period_ns=1 setup_slack_ns=0.010215 hold_slack_ns=0.005269 timed_endpoints=52032 cell_power_mw=10.19
    SIGNOFF OPEN csi_predictor (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, faults

Its final DEF is byte for byte the development build's (sha256 dd9375e6...), from which the product's rows of runs/signoff.csv were recorded and the pictures drawn, and ``make start`` rebuilt release 1.5's layout from 5df49c6 byte for byte (d02b4aef..., 686 s). The view check passed (every port within 0.6 ps of the layout), and so did every own check: scan shift through all eight chains, four-state reset, utilization 53.91%, spare clusters (every register within 27.0 um), the clock at each corner, SLVT 9.1%, the accumulate loops (+14.7 ps worst), power (10.190 mW of standard cells, limit 10.645 mW) and drop (0.655% and 0.555%). ``make ci`` passed in a fresh clone with an empty home folder at the release commit (795 s, both configurations).

Derivative
----------

The derivative's ``make VARIANT=ram32 signoff`` gave **SIGNOFF OPEN** for ``csi_predictor_ram32``: 30 checks passed, sign-off's power and ir among them for the first time, the record check (its rows of runs/signoff.csv) and all four goals (cell area 7,701.5 um2, cell power 10.262 mW), and the mutants open as the tool item of tb/pending, at 25 of 30 with the same survivors and proof limits::

    PASS  slack        36 of 36 items passed, 234 s
    PASS  equiv        6 of 6 items passed, 250 s
    PASS  frozen       4 of 4 items passed, 254 s
    OPEN  mutants      1 of 2 items passed, 262 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  gatesim      24 of 24 items passed, 430 s
    PASS  drc          3 of 3 items passed, 602 s
    PASS  power        3 of 3 items passed, 620 s
    PASS  ir           2 of 2 items passed, 748 s
    PASS  rtl          7 of 7 items passed, 775 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_sweep_cycles=3911 synth_cells=44456 die_area_um2=29069 core_area_um2=27610 cell_area_um2=7701.5
             power_mw=50.358 period_ns=1 setup_slack_ns=0.010543 hold_slack_ns=0.006085 timed_endpoints=52312 cell_power_mw=10.262
    SIGNOFF OPEN csi_predictor_ram32 (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, faults

Its final DEF is byte for byte the development build's (sha256 50d5a069...), and ``make start VARIANT=ram32`` rebuilt release 1.6's derivative from 2677858 byte for byte (b849df99..., 741 s). The view check passed (every port within 1.1 ps of the layout), and so did every own check: scan shift through all eight chains, four-state reset, utilization 53.59%, spare clusters (every register within 28.7 um), the clock at each corner, SLVT 8.5%, the accumulate loops (+14.6 ps worst), power (10.262 mW of standard cells, limit 10.783 mW) and drop (0.709% and 0.657%, 9% and 10% above sign-off's).

The RTL change and its proofs
-----------------------------

Commit 15ad6ee puts an instantiated ``clock_gate`` (the ICG cell, scan enable on ``scan_en``, as the RTL's other gates) in front of four banks, each loading only in the cycle whose value the next stage takes (the specification's Power section, Release 1.7):

===============================  ==================  ==================================================
bank (with its stage)            enable              read only in the cycle of
===============================  ==================  ==================================================
``u_renorm.parts1``              ``start``           ``stage_valid[0]``, when the result registers load
(``magnitude1``, ``exponent1``,
``invalid1``)
``u_reciprocal.in_q``            ``start``           ``stage_valid[0]``, when ``g1`` loads
(``in_exponent``, ``in_m``)
``u_reciprocal.g1``              ``stage_valid[0]``  ``stage_valid[1]``, when ``g2`` and ``t2`` load
(``invalid1``)
``u_reciprocal.g2``              ``stage_valid[1]``  ``stage_valid[2]``, when ``gn3`` and ``t3`` load
(``t2``, ``invalid2``)
===============================  ==================  ==================================================

For each bank an assertion in the RTL checks, in every cycle that reads it, that the bank equals its inputs at the last edge, which is what a register loaded at every edge would hold. The assertions run in every testbench run, on both configurations, and none fired. ``make gated-banks`` runs the workload case on a copy of the RTL whose gate drops one load (the 300th) of one bank, for each bank, and each copy stops on its own bank's assertion, while the unchanged copy passes. A dropped load among the first 256 reciprocal starts is not seen, since they all carry q = 0. The function, the cycle at every port and the reciprocal's latency (9 cycles) do not change: ``make release-compare`` ran release 1.5's twelve testbench runs on both configurations, equal at every port in every cycle, and on the product also those of releases 1.4 to 1.0 (72 runs in all). The sweep stays 3,911 cycles, sign-off's equivalence passed on both, and ``make unit-isolation`` passed.

Synthesis with the committed border times rebuilt the reciprocal (new ports, so new border times) and the state pipeline, and left the decoder, sequencer, history, MAC array, MAC unit and output buffer cell for cell as in release 1.5. The mutants were drawn again from the new RTL: 25 of 30 (control 18 of 20), the same draw and survivors as before (14, 17, 19, 22, 25), with the screen's proof limits unchanged (prlimit 20 and 17 s). The one mutant in the changed code, 29 (bit 47 of ``g1`` inverted), was caught. No survivor lies in the changed code.

A first release run at f9bb36a stopped in the product's tests, since two project tests needed the new port; they were mended in ebd5277 and the release run was made again from an empty build folder. The unit benches of the reciprocal and the renormalization read the clock gate, and the mutant proofs' renormalization pair now runs with the gate's cell model under a free clock; z3's k-induction did not close on the held stage, so that pair is proved by property-directed reachability (runs/mutants.rst).

Development runs
----------------

The first layouts showed a fault of the power-recovery stage. A buffer that the stage removes and puts back is a new cell on a new net, which the timer estimates, and on the gated netlist the estimates left setup at SS a few hundredths of a ps under the stage's 12 ps floor. Every later batch of removals then failed, so the stage kept 974 of 1,681 removals (run r17-3), and in run r17-2 its check before routing stopped on the same miss. Reading all parasitics again once after the buffer rounds stopped the derivative with hold at FF at 3.8 ps (run r17-4), since a merged net read again takes its wire from the old net without its new loads. The stage now reads the start's parasitics again only where a batch put back leaves a miss (commit e7faec0), and removed 1,565 buffers on the product in run r17-5.

With the ports timed 5 ps tighter, the product's standard cells took 7,732.8 um2, 2.8 um2 over the target (run r17-5). The margin had come from the derivative, where sign-off's reference register for the port budgets arrived 3.7 ps after the flow's. On release 1.5's layout it arrives 1.4 ps after (the specification's derivative section), so the product's margin was weighed at 0, 3 and 5 ps on the same netlist:

======  ===========  ===============  ==========  ==========  ======================
margin  cell area    cell area        setup SS    hold FF     run
(ps)    (flow, um2)  (sign-off, um2)  (flow, ps)  (flow, ps)
======  ===========  ===============  ==========  ==========  ======================
0       7,798.6      7,712.2          +10.1       +6.0        r17-7
3       7,800.3      7,713.9          +10.2       +6.0        r17-8 (sign-off +10.2)
5       7,819.2      7,732.8          +10.1       +6.0        r17-5
======  ===========  ===============  ==========  ==========  ======================

The product takes 3 ps, which covers the measured 1.4 ps, and the derivative keeps 5 ps.

Area
----

Sign-off's ``cell_area_um2`` (standard cells without taps, ``make area-report``):

======================================  ===============  ===============  ==========  ===============  ===============  ==========
kind                                    release 1.5      product 1.7      change      release 1.6      derivative 1.7   change
                                        cells, um2       cells, um2       (um2)       derivative       cells, um2       (um2)
======================================  ===============  ===============  ==========  ===============  ===============  ==========
scan flip-flops                         9,960  3,652.2   9,960  3,642.0   -10.2       9,960  3,643.2   9,960  3,643.2   0.0
clock gates                             358    120.2     362    131.3     +11.1       358    120.3     362    122.1     +1.8
clock tree buffers                      334    54.3      350    55.4      +1.1        321    55.2      364    54.0      -1.2
hold buffers                            640    52.2      777    58.2      +6.0        581    43.7      613    50.5      +6.8
repair buffers (rebuffer, max_cap)      715    46.4      822    48.9      +2.5        985    59.2      788    49.4      -9.8
slew buffers (load_slew)                740    70.3      778    72.2      +1.9        708    68.3      760    79.8      +11.5
port buffers                            105    7.8       105    7.8       0.0         105    7.8       105    7.9       +0.1
spare cells                             312    33.9      312    33.9      0.0         312    33.9      312    33.9      0.0
logic of the units and the top level    34,002 3,654.5   34,066 3,664.2   +9.7        33,869 3,647.6   34,029 3,660.8   +13.2
standard cells                          47,166 7,691.9   47,532 7,713.9   +22.0       47,199 7,679.4   47,293 7,701.5   +22.1
taps                                    2,963  86.4      2,963  86.4      0.0         2,469  72.0      2,469  72.0      0.0
======================================  ===============  ===============  ==========  ===============  ===============  ==========

Both grew by 0.29% against the targets' 0.5% (product at most 7,730 um2, derivative at most 7,717 um2). The four gates take 1.6 um2 in the product and 2.4 um2 in the derivative, as the tree's repair sized them; the rest is the layout made again, where the repair after the clock tree sized the clock gates and hold buffers otherwise. Utilization is 53.91% for the product and 53.59% for the derivative, both inside the band of 53.5 to 54.5%.

Timing
------

Setup at SS in the functional mode is +10.2 ps for the product and +10.5 ps for the derivative (target +10 ps); hold at FF is +5.3 ps and +6.1 ps, in both modes. Every class of setup endpoints at SS with the final parasitics (``make timing-classes CLASS_THRESHOLD=1000``), worst slack in ps:

==============  ==========  ==========  ==============================================================
class           product     derivative  description
==============  ==========  ==========  ==============================================================
state_pipeline  10.2        11.6        state pipeline (forget, renormalisation, update)
multiplier      10.9        10.5        multipliers (operands to the four product registers)
reciprocal      12.6        11.3        reciprocal
mac_other       13.7        12.9        other MAC datapath (sums, combine, narrowing)
acc_loop        14.7        17.7        accumulate loops (acc_re, acc_im back to themselves)
output_buffer   19.8        103.7       output buffer
ports           21.6        12.6        ports in or out
mac_words       25.4        13.7        MAC results to the word registers
history         26.6        39.1        history
decoder_state   37.9        40.6        decoder queue to the state pipeline (configuration writes)
decoder_seq     59.9        22.0        decoder and sequencer
clock_gate      68.3        53.9        clock-gate enables
state_fanout    75.2        102.1       state to the MAC units (state pipeline registers to the MAC array)
mac_control     78.8        128.0       MAC array control (counts, links, scalars)
sram_write      473.5       441.4       SRAM writes and addresses (registers to a macro's pins)
sram_read       664.7       674.0       SRAM reads (a macro's read data to registers)
top             813.0       825.1       registers of the top level (reset synchroniser)
==============  ==========  ==========  ==============================================================

The new gates' enables (``start`` and the valid bits) lie in the clock_gate class, which keeps over 50 ps. The product would close at SS with the same uncertainty up to a period of 989.8 ps, 1.0103 GHz, set by the state pipeline's forget step; the derivative up to 989.5 ps, 1.0106 GHz, set by the multipliers.

The product's worst setup path at SS (sign-off's report; times in ns), the forget step of the state pipeline::

    Startpoint: u_state.update_m[2]$_DFF_P_
    Endpoint: u_state.forget_result[160]$_DFF_P_
                                          0.3003 ^ update_m[2]/CLK (SDFHx4_ASAP7_75t_SL), behind u_gate_capture
         7   6.8280  0.0303    0.0572    0.3575 ^ update_m[2]/QN
    ...  an OR2x6 and a slew buffer to 23 loads, two full adders, majority gates and an AND/OR carry tree
        13  10.1640  0.0344    0.0396    1.1277 ^ u_state._415328256911_/Y (OR2x4_ASAP7_75t_SL)
         1   8.9016  0.0980    0.0555    1.1832 ^ u_state._660481644754_/Y (AO21x1_ASAP7_75t_SL)
                                          1.1884   data arrival time
                                          1.2582 ^ forget_result[160]/CLK, behind u_gate_forget
                              -0.0330    1.2252   clock uncertainty
                               0.0195    1.2448   clock reconvergence pessimism
                              -0.0461    1.1986   library setup time
                                          0.0102   slack (MET)

The derivative's worst setup path at SS runs from ``u_mac_array.g_unit[3].u_mac.operand_a_re[6]`` to ``product_ri[27]``, a multiplier (+10.5 ps).

The product's worst hold path at FF, the same in both modes, is a scan input to a MAC unit's scan pin::

    Startpoint: scan_in[7] (input port clocked by core_clk)
    Endpoint: u_mac_array.g_unit[1].u_mac.combine_re[23]$_SDFF_PP0_
          0.1510   the port's reference clock pin, behind a word register's gate
          0.1984 v combine_re[23]/SI, through the port buffer and three hold buffers
          0.1749 ^ combine_re[23]/CLK, behind u_clock_gate and one BUFx12
          0.0080 clock uncertainty, 0.0102 library hold time
          0.0053 slack (MET)

The derivative's worst hold path at FF is a write data bit of a high-word slice (``u_state.write_hi[166]`` to ``g_slice[5]``, +6.1 ps), which needs the macros' 50 ps of hold.

Each accumulate loop at SS with the final parasitics (own check ``acc-loop``; every bit one register deep), slack in ps:

===========================================  ====  ========  ==========
accumulator                                  bits  product   derivative
===========================================  ====  ========  ==========
u_mac_array.g_unit[0].u_mac.acc_im           40    19.9      21.6
u_mac_array.g_unit[0].u_mac.acc_re           40    25.4      14.6
u_mac_array.g_unit[1].u_mac.acc_im           40    20.7      17.7
u_mac_array.g_unit[1].u_mac.acc_re           40    14.7      25.7
u_mac_array.g_unit[2].u_mac.acc_im           40    39.5      28.2
u_mac_array.g_unit[2].u_mac.acc_re           40    19.3      19.8
u_mac_array.g_unit[3].u_mac.acc_im           40    30.2      94.8
u_mac_array.g_unit[3].u_mac.acc_re           40    23.6      64.4
===========================================  ====  ========  ==========

The clock tree (own clock checks; the SRAM clock pins count as sinks), product / derivative:

======  ==============  ===========  ==========================  =================================
corner  insertion (ps)  skew (ps)    mean register arrival (ps)  port registers from the mean (ps)
======  ==============  ===========  ==========================  =================================
SS      316.4 / 319.0   33.7 / 43.1  279.7 / 281.3               9.7 / 7.3
TT      233.1 / 233.1   23.8 / 29.6  205.7 / 206.7               6.9 / 6.1
FF      186.8 / 185.5   21.6 / 22.0  164.0 / 165.0               5.9 / 6.3
======  ==============  ===========  ==========================  =================================

The port registers in this table and in the comparison below are those of the ``in_*``, ``out_*`` and ``core_rst_n`` ports: the own clock check leaves the scan ports out, and with them the chains' first and last flops behind ``scan_in`` and ``scan_out``, which the functional constraints time too. Sign-off's clocks check judges the registers of every port path at every corner, the scan ports' included, and passed on both configurations; this record gives no figure from it.

The flow's timer against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================  =============================  ========================  ================================  ========================
figure                            product, flow / sign-off (ps)  flow minus sign-off (ps)  derivative, flow / sign-off (ps)  flow minus sign-off (ps)
================================  =============================  ========================  ================================  ========================
setup at SS, functional           +10.2 / +10.2                  0.0                       +10.3 / +10.5                     -0.2
hold at FF, functional and shift  +6.0 / +5.3                    +0.7                      +6.1 / +6.1                       0.0
================================  =============================  ========================  ================================  ========================

The flow reads the product's hold at FF 0.7 ps better than sign-off, inside the 1 ps that the target allows on the optimistic side; the flow prints one decimal. Both configurations' ports are timed tighter in the flow than the budgets (3 and 5 ps).

Power
-----

Sign-off's power check on the workload at TT at 1.0 GHz, with its own gate-level activity (``make power-report``; runs/power-release-1.7.rst and runs/power-release-1.7-ram32.rst list every register bank). The standard cells draw 10.190 mW in the product against release 1.5's 10.895 (-0.705 mW; target at most 10.645) and 10.262 mW in the derivative against release 1.6's 11.034 (-0.772 mW; target at most 10.783):

====================  ===========  ===========  ==========  ===========  ===========  ==========
group                 release 1.5  product 1.7  change      release 1.6  derivative   change
                      (mW)         (mW)         (mW)        derivative   1.7 (mW)     (mW)
====================  ===========  ===========  ==========  ===========  ===========  ==========
clock network         2.551        2.431        -0.120      2.666        2.445        -0.221
registers             5.299        4.707        -0.592      5.123        4.686        -0.437
combinational logic   3.045        3.053        +0.008      3.245        3.132        -0.113
standard cells        10.895       10.190       -0.705      11.034       10.262       -0.772
SRAM macros, Liberty  2.670        2.670        0.000       10.096       10.096       0.000
SRAM macros, stated   14.000       14.000       0.000       30.000       30.000       0.000
total                 27.565       26.861       -0.704      51.129       50.358       -0.771
====================  ===========  ===========  ==========  ===========  ===========  ==========

====================================  ===========  ===========  ==========  ===========  ===========  ==========
unit                                  release 1.5  product 1.7  change      release 1.6  derivative   change
                                      (mW)         (mW)         (mW)        derivative   1.7 (mW)     (mW)
====================================  ===========  ===========  ==========  ===========  ===========  ==========
decoder                               0.114        0.111        -0.003      0.112        0.111        -0.001
sequencer                             0.057        0.057        0.000       0.059        0.056        -0.003
history                               0.088        0.088        0.000       0.090        0.084        -0.006
state pipeline                        0.691        0.384        -0.307      0.764        0.464        -0.300
MAC units 0 to 3                      7.133        7.078        -0.055      7.162        7.145        -0.017
MAC array control                     1.223        1.313        +0.090      1.241        1.259        +0.018
reciprocal                            0.462        0.240        -0.222      0.464        0.239        -0.225
output buffer                         0.224        0.226        +0.002      0.249        0.221        -0.028
clock tree above the gates            0.902        0.694        -0.208      0.891        0.681        -0.210
SRAM macros                           16.670       16.670       0.000       40.096       40.096       0.000
total                                 27.565       26.861       -0.704      51.129       50.358       -0.771
====================================  ===========  ===========  ==========  ===========  ===========  ==========

The four gated banks with their stages (scripts/gated_bank_table.py from both releases' power reports and this run's power table), product then derivative:

=========================  ====  ===========  ==========  =============================
bank and its stage         bits  before (mW)  after (mW)  gate's own (mW)
=========================  ====  ===========  ==========  =============================
renormalization stage 1    278   0.344        0.023       0.0026 (ICGx8DC_ASAP7_75t_SL)
reciprocal input register  48    0.064        0.005       0.0008 (ICGx4_ASAP7_75t_L)
reciprocal g1              49    0.063        0.005       0.0010 (ICGx3_ASAP7_75t_SL)
reciprocal g2              55    0.071        0.006       0.0010 (ICGx3_ASAP7_75t_SL)
all four                         0.542        0.039       0.0054
=========================  ====  ===========  ==========  =============================

=========================  ====  ===========  ==========  ================================
bank and its stage         bits  before (mW)  after (mW)  gate's own (mW)
=========================  ====  ===========  ==========  ================================
renormalization stage 1    278   0.334        0.023       0.0028 (ICGx6p67DC_ASAP7_75t_SL)
reciprocal input register  48    0.066        0.005       0.0021 (ICGx8DC_ASAP7_75t_L)
reciprocal g1              49    0.063        0.005       0.0030 (ICGx8DC_ASAP7_75t_SL)
reciprocal g2              55    0.071        0.006       0.0012 (ICGx5_ASAP7_75t_SL)
all four                         0.534        0.039       0.0091
=========================  ====  ===========  ==========  ================================

The banks save 0.50 mW in the product and 0.49 mW in the derivative less their gates, about what the plan expected. The rest of the saving lies in the clock tree above the gates (-0.21 mW in both): the 430 flip-flops of the banks took a share of the free tree's leaf buffers, which now hang below the gates and toggle in 6.3% of the cycles. The standard cells' leakage at SS 100 C is 0.519 mW in the product (release 1.5 0.474 mW), with SLVT at 9.1% of cells against 7.8%.

Drop
----

Sign-off's ir check, with each macro's stated power (given at 900 MHz):

==========  ==========================================  ==========================================================
rail        product (release 1.5 / 1.7)                 derivative (release 1.6 / 1.7)
==========  ==========================================  ==========================================================
VDD         0.589% / 0.59% (4.12 mV), history bank 0    1.30% (9.07 mV, row above the south slices) / 0.65% (4.55
                                                        mV, slice 2 of the high word)
VSS         0.510% / 0.51% (3.56 mV), history bank 0    0.59% (4.16 mV) / 0.60% (4.17 mV), slice 2 of the high word
==========  ==========================================  ==========================================================

On the derivative's former gap, the VDD rail at y 47.25 um between x 35 and 138 um, sign-off's worst node fell from 9.07 mV (``clkbuf_leaf_15_core_clk`` at x 68.4 um, release 1.6) to 2.45 mV (``clkbuf_1_0_0_core_clk`` at x 39.8 um). Scaled by the ratio of the block's currents with the macro power at 1.0 GHz (1.058 for the product, 1.066 for the derivative) the drops are about 0.62% and 0.54%, and 0.69% and 0.64%, estimates. The own drop check gave the product 0.655% and 0.555% (11% and 9% above sign-off).

Frozen check
------------

Each start was rebuilt from its own commit by ``make start``, byte for byte: release 1.5 from 5df49c6 for the product (DEF sha256 d02b4aef...), release 1.6's derivative from 2677858 for the derivative (b849df99...). Sign-off kept ports, pins, pin order and the outline, since only cells and wires change::

    product       PASS  frozen  4 of 4 items passed; ports, pins, pin_order, outline: 0 changes
                  cells_added=6542 cells_removed=6176 cells_resized=8597 cells_moved=40976 nets_rerouted=57022
    derivative    PASS  frozen  4 of 4 items passed; ports, pins, pin_order, outline: 0 changes
                  cells_added=6799 cells_removed=6705 cells_resized=8098 cells_moved=40488 nets_rerouted=57264

The cell figures count a layout made again against its start, as intended. The feed points were rebuilt equal to signoff/feeds.toml and signoff/feeds_ram32.toml (``rebuilt`` PASS on both).

Before and after
----------------

Each configuration against the release it comes from, row by row as release 1.6's record compares them:

====================================  ========================  ========================  ========================  ========================
figure                                release-1.5 (5df49c6)     product 1.7               release-1.6 derivative    derivative 1.7
                                                                                          (2677858)
====================================  ========================  ========================  ========================  ========================
verdict                               SIGNOFF OPEN              SIGNOFF OPEN              SIGNOFF OPEN              SIGNOFF OPEN
checks passed                         30                        30                        28 (power, ir open)       30 (power, ir passed)
setup slack, SS, func                 +10.7 ps                  +10.2 ps                  +10.4 ps                  +10.5 ps
hold slack, FF, func and shift        +6.0 ps                   +5.3 ps                   +5.7 ps                   +6.1 ps
mean clock arrival, SS / TT / FF      274 / 201 / 160 ps        280 / 206 / 164 ps        268 / 199 / 160 ps        281 / 207 / 165 ps
insertion delay, SS / TT / FF (own)   308.1 / 225.9 / 179.5 ps  316.4 / 233.1 / 186.8 ps  305.0 / 226.0 / 182.5 ps  319.0 / 233.1 / 185.5 ps
skew, SS / TT / FF (own check)        30.1 / 20.4 / 15.0 ps     33.7 / 23.8 / 21.6 ps     51.0 / 37.1 / 28.8 ps     43.1 / 29.6 / 22.0 ps
port registers from the mean, SS      own 5.7 ps                own 9.7 ps                own 6.3 ps                own 7.3 ps
static drop, VSS / VDD (sign-off)     0.51% / 0.59%             0.51% / 0.59%             0.59% / 1.30%             0.60% / 0.65%
SLVT share                            7.8%                      9.1%                      8.8%                      8.5%
accumulate loops, worst (own)         +16.2 ps                  +14.7 ps                  +14.7 ps                  +14.6 ps
power, workload at TT                 27.57 mW                  26.86 mW                  51.13 mW                  50.36 mW
standard-cell power, workload at TT   10.90 mW                  10.19 mW                  11.03 mW                  10.26 mW
standard-cell leakage, SS 100 C       0.47 mW                   0.52 mW                   0.50 mW                   0.49 mW
standard-cell area (sign-off)         7,691.9 um2               7,713.9 um2               7,679.4 um2               7,701.5 um2
utilization                           53.83%                    53.91%                    53.51%                    53.59%
die, core                             28,890 um2, 27,436 um2    28,890 um2, 27,436 um2    29,069 um2, 27,610 um2    29,069 um2, 27,610 um2
SRAM macros                           4 x 256x32, 2 x 256x256   the same                  20 x 256x32               the same
DRC, LVS                              clean                     clean                     clean                     clean
synthesized cells (sign-off count)    44,375                    44,474                    44,341                    44,456
cells in the layout (no fill, taps)   47,166                    47,532                    47,199                    47,293
goal: 256-link sweep (at most 4,096)  3,911 cycles              3,911 cycles              3,911 cycles              3,911 cycles
goal: die area (at most 29,917 um2)   28,890 um2                28,890 um2                29,069 um2                29,069 um2
goal: cell area (release 1.7)         n/a                       at most 7,730 um2, met    n/a                       at most 7,717 um2, met
goal: cell power (release 1.7)        n/a                       at most 10.645 mW, met    n/a                       at most 10.783 mW, met
line and branch coverage              98.2% / 96.1%             98.3% / 96.2%             98.2% / 96.1%             98.3% / 96.2%
mutants, all / control                25 of 30 / 18 of 20       25 of 30 / 18 of 20       25 of 30 / 18 of 20       25 of 30 / 18 of 20
spare cells in use                    0 of 288 (every register  0 of 288 (27.0 um)        0 of 288 (26.4 um)        0 of 288 (28.7 um)
                                      within 26.7 um)
view check                            pass (every port within   pass (every port within   pass                      pass (every port within
                                      0.7 ps)                   0.6 ps)                                             1.1 ps)
equivalence check                     pass (234 s)              pass                      pass (263 s)              pass
flow's timer against sign-off, setup  0.6 ps pessimistic        0.0 ps                    0.3 ps pessimistic        0.2 ps pessimistic
highest closing frequency             1.011 GHz (multipliers)   1.0103 GHz (state         1.0105 GHz (state         1.0106 GHz (multipliers)
                                                                pipeline)                 pipeline)
====================================  ========================  ========================  ========================  ========================

Stages
------

Wall time of each stage in the release run, from the stage files' times; the two configurations' builds ran side by side until the product's sign-off, so each stage took longer than alone.

===============================  ==========  ==========  =============================================================
stage                            product     derivative  result
===============================  ==========  ==========  =============================================================
lint and the project's tests     3.9 min     1.9 min     the comparisons with releases 1.5 to 1.0 (72 runs; the
                                                         derivative 12), the gated banks' assertions, the mutant proofs
synthesis                        25 s        26 s        44,480 and 44,476 cells, 23 instantiated clock gates
floorplan, scan swap, grid       6 s         7 s         the released outlines, macro places, pins and feed points
placement, scan stitch, spares   28 s        30 s        density 0.55
clock tree and repair            100 s       98 s        362 clock gates in the tree
routing                          67 s        70 s        global route 0 overflow, detailed route 0 violations
finishing and ECO                85 s        81 s        fill, OpenROAD's extraction
power recovery                   427 s       403 s       1,451 and 1,692 buffers removed, threshold steps
GDS                              12 s        10 s
release rebuilt (start)          687 s       741 s       release 1.5 and release 1.6's derivative, byte for byte
hand-off views and their check   4.1 min     4.3 min     every port agrees within 0.6 and 1.1 ps
sign-off                         12.3 min    12.9 min    the longest check, rtl, ended at 738 and 775 s
own checks                       16.5 min    16.5 min    power and drop among them
===============================  ==========  ==========  =============================================================

Not checked
-----------

The SRAMs have typical views only, and their stated power is given at 900 MHz, so power, drop and timing through them are estimates; the drops at 1.0 GHz are scaled by hand. The gated banks' assertions are checked in simulation, on the testbench's runs; no formal proof covers them. The product's port margin was weighed on one netlist at three values, each run once. The grid change was judged on release 1.6's derivative netlist and on this release's layout, with sign-off's DRC sampling its windows as usual. Releases 1.0 to 1.4 were not rebuilt in this session; releases 1.5 and 1.6 were, in the release run. ``signoff run --release`` was not run for either configuration, since the mutants stay open.
