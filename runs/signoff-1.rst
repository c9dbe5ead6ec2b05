Sign-off 1
==========

The first whole sign-off ran on the layout of flow-2 (commit d344f6f), in both modes at SS, TT and FF, and took 22 minutes with 6 cores. Its verdict was SIGNOFF FAIL: 26 checks passed, and mutants, routing and record failed. The summary lines are in signoff-1.txt.

Passed with these figures: setup slack +31.0 ps at SS, hold slack +5.6 ps at FF, clock latency 246 ps, skew 19.8 ps, port-register skew 10.8 ps, clock slew 34 ps at the registers, power 29.9 mW on the workload (16.5 mW of it in the macros), line coverage 98.1% and branch coverage 95.5%, utilization 54.18%, DRC clean apart from the markers that stock blocks also show, and the gate-level runs on both netlists from random and all-ones starts.

Failed:

- routing: two M4 spacing violations, where nets reach the top pins of the lower history banks at the corner that they share with the upper banks::

      fail rules/Metal_Spacing/M4: 2 ... _010177_ and inst:u_history.g_bank[1].u_bank.u_macro at 10.508 115.704 um,
           _010241_ and inst:u_history.g_bank[3].u_bank.u_macro at 20.532 115.704 um

  The two rows of history banks now stand 2.16 um apart.
- mutants: 25 of 30 caught where 26 are needed. The five survivors change logic whose result reaches no output; tb/README.rst gives the argument for each and tb/pending lists the miss.
- record: no runs/signoff.csv yet. The next whole run writes it.

Not yet judged as the plan asks: the ir check fed VDD and VSS over all of their M9 straps (0.40% drop), since the run had no feed points. The feed points of the modem grid are now written by the power grid stage and included in the sign-off configuration.
