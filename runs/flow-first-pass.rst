First pass through the flow
===========================

The first full-size netlist (47,904 cells at ``NUM_MAC`` = 4) was taken from the floorplan to GDS in four runs. All used 4 threads and the three ASAP7 corners with LVT, SLVT and RVT cells and the fakeram views.

place-1 (commit ac84989)
------------------------

The floorplan sized the core for 54% with an allowance of 10% for repair and the clock tree on top of the scan swap. Placement with ideal clocks met timing at every corner (worst slack +5.5 ps, TNS 0) at 52.0% utilization. The worst path ran from a state pipeline register through the forgetting step's shift-and-add adders (1,044 ps of 1,078). Global routing's first pass overflowed 1,271 gcell edges by one or two tracks and cleared them in six extra iterations, with the tightest area at the top of the column between the state macros.

route-trial (back-end scripts before commit a9114eb)
-----------------------------------------------------

The clock tree, routing and finishing scripts ran on the placed database of place-1. Timing closed after the tree (setup +29.7 ps at SS, hold +6.8 ps at FF, insertion 296 ps and skew 33 ps at SS), but the router left 34 violations:

- 32 on M8 and M9, where the 1.6 um mesh straps stood 0.4 um apart and the technology LEF asks 1.0 um between wires that wide. The mesh spacing became 1.0 um.
- 2 of M4 spacing at the corner where the upper and lower history banks touch.

The cell area grew 6.7% from the scan netlist to the routed layout, so utilization came to 53.1%. The growth allowance became 6.5%.

flow-1 (commit a9114eb)
-----------------------

With the smaller core, global routing stopped with 16 gcell edges over capacity on M6, all in the top rows of the 30 um column between the state macros, where the 512-bit read and write buses turn towards the pins. The column was widened to 36 um.

flow-2 (commit d344f6f)
-----------------------

The flow reached GDS. From the ECO stage's reports::

    scene     setup_wns   setup_tns  hold_wns    hold_tns
    ss             20.5         0.0      18.2         0.0
    ff            265.9         0.0       6.4         0.0
    corner   sinks insertion  earliest      mean    skew  port_off
    ss        9638     273.8     229.7     243.7    24.8       8.5
    ff        9638     169.7     143.3     149.3    14.1       3.7

Utilization was 54.2% and global routing had no overflow. The two M4 spacing violations at the history banks' shared corner remained; the sign-off run on this layout is recorded in signoff-1.rst.

=====================  =======  ========  ========  ========
figure                 place-1  trial     flow-1    flow-2
=====================  =======  ========  ========  ========
setup WNS at SS (ps)   +5.5     +29.7     n/a       +20.5
hold WNS at FF (ps)    n/a      +6.8      n/a       +6.4
overflow (edges)       0        0         16        0
router violations      n/a      34        n/a       2
utilization            52.0%    53.1%     n/a       54.2%
=====================  =======  ========  ========  ========
