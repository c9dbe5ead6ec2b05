Sign-off 3, from an empty build folder
======================================

``make signoff`` ran at commit 781c6b0 with an empty build folder: synthesis, the whole flow to GDS, the hand-off views, the whole sign-off in both modes at SS, TT and FF, and the project's own checks, in 27 minutes. The only RTL change since signoff-2 holds the assertions off at the first edge after power-up and changes no logic.

The synthesized netlist and the layout came out the same as flow-3's (47,898 cells, setup +17.0 ps at SS and hold +7.9 ps at FF in the flow's own reports), so the flow repeats exactly with its thread count pinned. The verdict was SIGNOFF OPEN with 29 checks passed, record included, and only mutants open (25 of 30 caught, tb/pending). Every sign-off figure equals signoff-2's: setup +23.1 ps at SS, hold +7.5 ps at FF, latency 268 ps, skew 22.2 ps, power 29.8 mW, drop 0.67%, utilization 54.18%, coverage 98.1% of lines and 95.5% of branches. The summary lines are in signoff-3.txt.

The project's own checks all passed: every chain shifts (8 of 1,204), no unknown control output after reset, utilization 54.18% at 1.171:1, insertion 299.9/223.8/181.6 ps and skew 24.2/17.5/15.8 ps at SS/TT/FF with port registers within 7.9 ps of the mean, SLVT 10.4%, and the accumulate loops at +39.8 ps, all 320 bits one register deep. The view check passed on the three Liberty views and the LEF.
