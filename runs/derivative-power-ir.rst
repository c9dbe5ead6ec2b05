Derivative power and drop by sign-off
=====================================

Release 1.6's derivative layout (csi_predictor_ram32, final DEF sha256 b849df99..., the build of the release run at 2677858) was judged by sign-off's power and ir checks once the derivative took its own limits (commit 4fee693), with ``signoff run signoff/csi_predictor_ram32.toml --only power,ir`` in a folder of its own. Both passed. Until then both checks had stopped on the stated power of the 256x256 macro, which the derivative does not hold, and the own checks stood in.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off (power, ir)
     - own check
     - own against sign-off
   * - standard-cell power on the workload at TT (mW)
     - 11.034 (51.129 total, 40.096 macros)
     - 11.033
     - -0.01%
   * - VDD drop (%)
     - 1.30 (9.07 mV)
     - 1.281
     - -1.2%
   * - VSS drop (%)
     - 0.59 (4.16 mV)
     - 0.656
     - +10.4%

Sign-off's worst VDD node is the rail at x 68.4 um, y 47.25 um (a clock leaf buffer in the first standard-cell row above the south slices' halo), 9.07 mV below the supply. On release 1.5's product the own drop check read about 10% above sign-off on both rails (0.656% and 0.556% against 0.589% and 0.510%). On the derivative it reads 10% above on VSS but 1.2% below on VDD, where the worst node lies on the rail that reaches no strap over about 90 um. The own check models that rail's current path less exactly than sign-off, so it is not a safe bound there; sign-off's ir check now judges the derivative and the own check only stands beside it.

Sign-off's notes: activity from a run without cell delays (no glitch power), and the 256x32 macro's power taken from its stated value, so power and drop are estimates. Both checks said that nothing failed under the derivative's pending rows for power and ir, which were then taken out of tb/pending.
