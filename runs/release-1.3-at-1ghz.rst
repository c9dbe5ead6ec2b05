Release 1.3 timed at 1.0 GHz (run r14-classes-1.3)
==================================================

Release 1.3's routed layout (``9_power.def`` of the run release-1.3, commit 9f01521) with the sign-off parasitics of that run at SS (``parasitics/SS.spef``), timed with the functional constraints at 1,000 ps and nothing else changed: uncertainty, on-chip variation, the SRAMs' derate and the port budgets as before. ``make timing-classes CLASS_DEF=... CLASS_SPEF=...`` ran scripts/timing_classes.tcl, which sorts every setup endpoint below +10 ps by the start and end of its worst path::

    # setup at ss, functional mode, period 1000.000000 ps, design release-1.3 build/pnr/9_power.def, parasitics extracted, release-1.3 build/signoff/csi_predictor/parasitics/SS.spef
    # by class: endpoints failing (slack below 0), endpoints below 10 ps, worst slack and total negative slack in ps
    class            failing    below     worst        TNS  description
    state_pipeline       517      517     -94.1   -34468.9  state pipeline (forget, renormalisation, update)
    multiplier           192      203     -92.1   -11119.1  multipliers (operands to the four product registers)
    reciprocal            59       59     -89.3    -3528.7  reciprocal
    acc_loop             177      178     -89.3    -8969.1  accumulate loops (acc_re, acc_im back to themselves)
    mac_other            299      308     -85.4   -12353.4  other MAC datapath (sums, combine, narrowing)
    mac_words            628      678     -84.4   -24743.3  MAC results to the word registers
    decoder_seq           18       18     -82.7    -1093.5  decoder and sequencer
    output_buffer         37       41     -78.3    -1410.5  output buffer
    clock_gate             3        3     -72.9     -151.9  clock-gate enables
    decoder_state        279      308     -64.9   -11214.1  decoder queue to the state pipeline (configuration writes)
    state_fanout           1        3     -37.6      -37.6  state to the MAC units (state pipeline registers to the MAC array)
    history               10       10     -25.8     -225.0  history

2,028 endpoints fail and 2,326 lie below +10 ps; worst -94.1 ps. No SRAM read, SRAM write or port path is among them. The specification's section Timing at 1.0 GHz gives the classes, what synthesis built and the plan.

Worst path of each of the four worst classes, at SS (times in ps, capacitance in fF):

state pipeline (31 cells after the launch register; the middle ones left out)::

    Startpoint: u_state.update_m[1]$_DFF_P_
    Endpoint: u_state.forget_result[274]$_DFF_P_
                          303.6  303.6   clock network delay (propagated)
         4    4.7   25.2   53.7  357.3 ^ u_state.update_m[1]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
         5    3.9   14.7   10.0  367.3 v rebuffer3152/Y (INVx4_ASAP7_75t_SL)
         6    5.5   12.8   20.4  387.7 v rebuffer2862/Y (BUFx6f_ASAP7_75t_SL)
    ...
        15    8.8   56.5   66.5 1272.0 v u_state._052859427448_/Y (OR5x2_ASAP7_75t_SL)
         1    0.6   14.6   46.1 1318.1 v u_state._292066648135_/Y (AO21x1_ASAP7_75t_R)
                                1318.1   data arrival time
                          259.4 1259.4   clock network delay (propagated)
                          -33.0 1226.4   clock uncertainty
                           15.3 1241.7   clock reconvergence pessimism
                          -17.7 1224.1   library setup time
                                -1318.1   data arrival time
                                 -94.1   slack (VIOLATED)

multipliers (26 cells after the launch register; the middle ones left out)::

    Startpoint: u_mac_array.g_unit[2].u_mac.operand_b_im[3]$_DFF_P_
    Endpoint: u_mac_array.g_unit[2].u_mac.product_ii[30]$_DFF_P_
                          303.3  303.3   clock network delay (propagated)
         5    4.2   38.8   67.0  370.3 v u_mac_array.g_unit[2].u_mac.operand_b_im[3]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
         4    2.2   17.4   31.7  402.0 v u_mac_array.g_unit[2].u_mac._105175062533_/Y (AO21x2_ASAP7_75t_SL)
         4    2.2   17.5   27.3  429.4 v u_mac_array.g_unit[2].u_mac._291733283048_/Y (AO21x2_ASAP7_75t_SL)
    ...
         2    2.1   16.9   29.3 1286.5 v remap4772/Y (OA21x2_ASAP7_75t_SL)
         1    0.5   42.2   32.0 1318.5 ^ u_mac_array.g_unit[2].u_mac._356020022407_/SN (FAx1_ASAP7_75t_SL)
                                1318.5   data arrival time
                          259.1 1259.1   clock network delay (propagated)
                          -33.0 1226.1   clock uncertainty
                           35.0 1261.0   clock reconvergence pessimism
                          -34.6 1226.4   library setup time
                                -1318.5   data arrival time
                                 -92.1   slack (VIOLATED)

reciprocal (26 cells after the launch register; the middle ones left out)::

    Startpoint: u_reciprocal.nr_error[6]$_DFFE_PP_
    Endpoint: u_reciprocal.nr_error[12]$_DFFE_PP_
                          303.2  303.2   clock network delay (propagated)
         2    2.2   49.4  104.1  407.3 v u_reciprocal.nr_error[6]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
         1    1.7   49.5   39.7  447.0 ^ u_reciprocal._563773848950_/Y (OAI22x1_ASAP7_75t_R)
        25   15.7   56.4   37.0  484.0 v rebuffer1891/Y (INVx3_ASAP7_75t_L)
    ...
         2    2.0   29.1   13.0 1290.5 v u_reciprocal._858472210852_/Y (NAND2x1_ASAP7_75t_SL)
         1    0.6   21.9   42.4 1332.8 v u_reciprocal._663485267038_/Y (XOR2x1_ASAP7_75t_R)
                                1332.9   data arrival time
                          257.9 1257.9   clock network delay (propagated)
                          -33.0 1224.9   clock uncertainty
                           35.2 1260.1   clock reconvergence pessimism
                          -16.5 1243.6   library setup time
                                -1332.9   data arrival time
                                 -89.3   slack (VIOLATED)

accumulate loops (20 cells after the launch register; the middle ones left out)::

    Startpoint: u_mac_array.g_unit[0].u_mac.acc_re[1]$_DFF_P_
    Endpoint: u_mac_array.g_unit[0].u_mac.acc_re[16]$_DFF_P_
                          308.3  308.3   clock network delay (propagated)
         3    2.3   49.7  104.1  412.3 v u_mac_array.g_unit[0].u_mac.acc_re[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         4    3.9   57.1   39.5  451.8 ^ u_mac_array.g_unit[0].u_mac._135376555529_/Y (INVx1_ASAP7_75t_L)
         2    2.4   60.2   42.7  494.4 v u_mac_array.g_unit[0].u_mac._376748819892_/CON (FAx1_ASAP7_75t_L)
    ...
         1    0.4   35.4   30.1 1283.5 ^ u_mac_array.g_unit[0].u_mac._623964051522_/Y (NAND2x1_ASAP7_75t_R)
         1    0.5   23.2   40.8 1324.3 ^ u_mac_array.g_unit[0].u_mac._526195521582_/Y (AO32x1_ASAP7_75t_R)
                                1324.3   data arrival time
                          265.0 1265.0   clock network delay (propagated)
                          -33.0 1232.0   clock uncertainty
                           34.3 1266.3   clock reconvergence pessimism
                          -31.2 1235.0   library setup time
                                -1324.3   data arrival time
                                 -89.3   slack (VIOLATED)

