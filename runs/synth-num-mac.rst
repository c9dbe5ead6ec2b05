Synthesis and the choice of NUM_MAC
===================================

The first full-size synthesis of the RTL at commit d94575f, at SS with LVT and SLVT cells, the functional constraints at 1.111 ns and the register names kept, gave the counts below for each MAC array size that the specification accepts. The sweep figures are the testbench's ``sweep_cycles`` from the test of every ``NUM_MAC`` against the model.

===========  ======  =========  ==========  ===========================  ============
``NUM_MAC``  cells   registers  area (um2)  synthesis's estimate of WNS  sweep_cycles
===========  ======  =========  ==========  ===========================  ============
3            n/a     n/a        n/a         not synthesized              5,177
4            47,904  9,632      13,943      +1 ps                        3,911
5            54,319  11,012     14,929      -2 ps                        3,139
6            60,667  11,525     15,664      +2 ps                        2,624
===========  ======  =========  ==========  ===========================  ============

The area includes the six macros (6,990 um2). ``NUM_MAC`` = 3 misses the sweep target of 4,096 cycles and was not synthesized. Of the sizes that meet it, 4 comes nearest the planned 50,000 cells (2,096 under), against 5 (4,319 over), so ``NUM_MAC`` stays at 4. At 4 the SLVT share is 11.0% of cells.

The synthesized netlist at ``NUM_MAC`` = 4 was proved equal to the RTL by the equivalence checker in 38 s.

The estimate's latest path runs from a MAC unit's product register to its combine register. The accumulate loops themselves are not on it.
