Sign-off 2
==========

The second whole sign-off ran on the layout of flow-3 (commit abcb759): the history banks' rows 2.16 um apart, the power grid with every bank supply bar joined, and the ir check fed only at the 20 landing points a net that signoff/feeds.toml lists, 43.2 um apart. It took 25 minutes with 8 cores and wrote runs/signoff.csv. The verdict was SIGNOFF OPEN: 28 checks passed and only mutants, which tb/pending lists, stayed open. The summary lines are in signoff-2.txt.

=====================================  ===========  ===========
figure                                 signoff-1    signoff-2
=====================================  ===========  ===========
setup slack at SS (ps)                 +31.0        +23.1
hold slack at FF (ps)                  +5.6         +7.5
clock latency (ps)                     246          268
clock skew (ps)                        19.8         22.2
port-register skew (ps)                10.8         11.5
router violations                      2            0
static drop, worst rail                0.40% (1)    0.67%
power on the workload (mW)             29.9         29.8
utilization                            54.18%       54.18%
=====================================  ===========  ===========

(1) fed over the whole M9 straps, which the plan does not allow; signoff-2 feeds at the landing points.

The project's own checks on the same layout (make own-checks) passed: every chain shifts (8 chains of 1,204 flops), no unknown control output after reset, utilization 54.18% at an aspect ratio of 1.171, insertion delay 299.9, 223.8 and 181.6 ps and skew 24.2, 17.5 and 15.8 ps at SS, TT and FF with the port registers within 7.9 ps of the mean, SLVT 10.4% of cells, and the accumulate loops' worst slack +39.8 ps at SS with 5% OCV, all 320 loop bits one register deep.

The clock check first failed at SS and TT with a skew of 115 ps, because it counted the clock gates' own clock pins as sinks; they sit about 100 ps up the tree from their registers. The check now holds skew over register and SRAM clock pins and reports the gates apart.
