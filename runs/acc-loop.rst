Accumulate loops on the final layout
====================================

Each MAC unit holds two accumulate loops, ``acc_re`` and ``acc_im``: a 40-bit add with saturation that feeds its own register, so that the products of a link's sum accumulate in back-to-back cycles. The specification asks for their worst slack on its own, positive at SS with OCV, with every loop still one register deep in the final netlist. The figures come from the project's accumulate-loop check (``make own-acc-loop``, scripts/acc_loop.tcl) in run release-1.0 at commit 22adb55, on the final layout (8_eco) with its extracted parasitics at SS, 5% OCV on cells and wires, 33 ps setup uncertainty and the propagated clock.

=========  ==================  ==================  ====================
MAC unit   acc_re slack (ps)   acc_im slack (ps)   bits one deep
=========  ==================  ==================  ====================
0          +86.3               +58.0               80 of 80
1          +58.5               +56.0               80 of 80
2          +73.4               +100.4              80 of 80
3          +39.8               +64.3               80 of 80
=========  ==================  ==================  ====================

A loop's slack is that of the worst path from any of its 40 registers to any of them. The depth check traces the startpoints of each register's D pin and requires the register's own clock pin among them, so no loop bit gained a register inside the loop. All 320 bits passed.

The worst loop is unit 3's ``acc_re``, from bit 0 through the carry chain to bit 27 (excerpt of build/owncheck/acc_loop.txt)::

    Startpoint: u_mac_array.g_unit[3].u_mac.acc_re[0]$_DFF_P_
    Endpoint: u_mac_array.g_unit[3].u_mac.acc_re[27]$_DFF_P_
                          284.9  284.9   clock network delay (propagated)
         5    3.7   58.2   85.9  370.8 ^ u_mac_array.g_unit[3].u_mac.acc_re[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         1    1.8   70.9   42.6  439.7 ^ _054760_/CON (FAx1_ASAP7_75t_L)
         1    0.5   20.0   42.8 1283.9 ^ _072364_/Y (AO332x1_ASAP7_75t_L)
                                1283.9   data arrival time
                          246.8 1357.8   clock network delay (propagated)
                          -33.0 1324.8   clock uncertainty
                           29.6 1354.4   clock reconvergence pessimism
                          -30.6 1323.7   library setup time
                                1323.7   data required time
                                  39.8   slack (MET)

The path runs through 16 full adders of the carry chain and the saturation select. The capture clock arrives 38 ps earlier than the launch clock under the OCV derates, and the reconvergence credit returns 29.6 ps of it for the part of the tree that both registers share. The check's verdict line::

    ACC LOOP PASS: worst slack 39.8 ps at u_mac_array.g_unit[3].u_mac.acc_re (ss, 5% OCV), 8 accumulators, 320 of 320 bits one register deep

The SRAM macros are not on these paths, so the figures do not rest on their typical-only views.
