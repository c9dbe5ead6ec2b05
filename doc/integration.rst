Integration notes
=================

The CSI channel predictor is delivered as one flat hard macro, ``csi_predictor``, for the modem's top level. It takes pilot and configuration beats from the channel estimator on its west edge and sends predictions to the CSI report engine on its east edge, on one clock, ``core_clk``, at 1.0 GHz from release 1.4 (release 1.3, commit 9f01521, stays the 900 MHz grade with the same pins, outline and function). Release 1.5 is the same 1.0 GHz grade with 3.4% less standard-cell area in a smaller outline, with the same function, edges and pin order; release 1.4 (commit 0d553d1) stays the grade in release 1.0's outline. Release 1.7 (commit ebd5277) is release 1.5 with clock enables on four register banks, laid out again in release 1.5's outline with its macro places, pins and feed points, at 0.7 mW less power. Two derivatives serve other top levels: ``csi_predictor_ram32`` with 256x32 state memories, and from release 1.8 (commit a3b3ea4) ``csi_predictor_tall``, release 1.7's product in a portrait outline; from release 1.9 (commit 7783195) ``csi_predictor_fast`` is release 1.7's product as a 1.1 GHz speed grade (the sections at the end). This note gives what the top level receives, what it must provide, and what is still open. The ports and their protocol are specified in the interface specification, and the function in the plan.

Deliverables
------------

``make views`` writes the hand-off views into build/views/ from the final routed database:

================================  ==============================================================
file                              content
================================  ==============================================================
``csi_predictor.gds``             layout, standard cells as instances of the kit's cells, SRAMs as the kit's abstracts
``csi_predictor.lef``             abstract: outline, pins on M4 (west and east edges) and M5 (south edge), obstructions, supply pins on M9
``csi_predictor_ss.lib``          timing model at SS (0.63 V, 100 C)
``csi_predictor_tt.lib``          timing model at TT (0.70 V, 25 C)
``csi_predictor_ff.lib``          timing model at FF (0.77 V, 0 C)
``csi_predictor.v``               final netlist, fill and taps left out
``csi_predictor.spef``            parasitics of the final layout
``csi_predictor_func_ss.sdc``     mission-mode constraints for SS, with ``_tt`` and ``_ff`` files for the other corners
``csi_predictor_shift_ss.sdc``    scan shift constraints for SS, with ``_tt`` and ``_ff`` files for the other corners
``csi_predictor_feeds.toml``      feed points of the modem grid on the M9 supply pins
================================  ==============================================================

Each constraint file stands alone and reads no other file. The port budgets count from the mean clock arrival at the block's registers, which differs by corner, so each file holds the arrival at its own corner inside its port delays and keeps the clock propagated. On the final netlist and SPEF, every port slack under these files equals the one under the committed constraints within 0.5 ps. scripts/check_views.tcl checks every file in the table, and ``make views`` fails on any miss.

Each Liberty view is written in a session with its own corner alone, so the fast view carries the fast clock-to-output. The views hold the block's on-chip variation in their setup and hold checks, while their clock-to-output arcs are nominal and take the top level's derates. With the derates, drivers and loads of the constraint files, the views of the release-1.7 layout (commit ebd5277) give every port slack of the final layout within 0.6 ps at every corner (the largest is ``scan_out[7]``'s setup at SS; release 1.5's views agreed within 0.7 ps). The views of releases 1.1 and 1.2 gave ``out_ready`` 2.4 ps less hold slack at SS than their layout, through a repair buffer that drove 12.9 fF at a 71 ps slew; in release 1.3 the port's input buffer (BUFx3) drives its three gates directly, and that port agrees with the layout like the others. The SRAM macros have typical Liberty views only, so every figure that passes through them is an estimate.

The views are made and checked as follows. Every file comes from the database after the power-recovery stage (9_power), which is the layout that sign-off judges.

==========================  ======================================================  ==========================================================
files                       made by                                                 checked by
==========================  ======================================================  ==========================================================
GDS                         flow/gds.py, the kit's cell and SRAM layouts merged     sign-off's DRC and LVS; the view check compares its top cell and size with the LEF
LEF                         flow/views.tcl (abstract of the final layout)           the view check: outline equal to the die, pin edges and layers as the floorplan places them, supply pins carrying every feed point
Liberty, SS, TT and FF      flow/views.tcl, one corner a session                    the view check: each view's port timing under its corner's constraints against the layout's slack at every port (within 0.7 ps) and against the budgets
netlist                     the power stage (9_power.v), copied                        sign-off's gate-level simulation of the final layout's netlist; the view check compares its ports with the LEF and Liberty
SPEF                        the power stage's extraction (9_power.spef), copied        the view check: every net with a load is annotated
constraints                 flow/views_sdc.tcl, one mode and corner a session       the view check: no file reads another, and every port slack equals the committed constraints' (within 0.001 ps)
feed points                 flow/views.tcl from the power grid stage's points       the view check: every point lies on an M9 supply pin of its net in the LEF
==========================  ======================================================  ==========================================================

Clock and reset
---------------

``core_clk`` enters on the west edge at the lowest track, at the lower-left corner, on M4. The top level balances the estimator and the report engine against the block's tree on the same spine, and the port budgets count from the mean clock arrival at the block's registers. The figures below are from the final layout with extracted parasitics (own clock check in release-1.7 at commit ebd5277), measured from the ``core_clk`` port.

======  ====================  ======================  ==============  =====================
corner  mean arrival (ps)     register arrivals (ps)  insertion (ps)  skew (ps)
======  ====================  ======================  ==============  =====================
SS      279.7                 268.9 to 293.5          316.4           33.7
TT      205.7                 195.7 to 216.6          233.1           23.8
FF      164.0                 152.0 to 173.6          186.8           21.6
======  ====================  ======================  ==============  =====================

Insertion is the latest late arrival with 5% OCV, and skew is taken over the 9,960 register and 6 SRAM clock pins, the SRAMs' arrivals (259.9 to 265.6 ps at SS) included; the 24 spare flip-flops have their clock pins tied low and are no sinks. The limits are 350 ps and 80 ps at every corner. Release 1.7's tree arrives 6 ps later at SS on average than release 1.5's (mean 274.0 ps, insertion 308.1 ps, skew 30.1 ps), with four more clock gates and the same tree settings on a new placement; a top level balanced to release 1.5's views must take the new arrivals from the new views. The hand-off constraints carry the arrivals of the register nearest the mean inside their port delays, so a top level that times the block from its views or its netlist and SPEF with a propagated clock needs no latency setting of its own for the block.

``core_rst_n`` is synchronous, active low, and must be held low for at least 4 cycles. It may be driven from a register of the ``core_clk`` domain without a synchronizer. After the reset ends the block clears every link and raises ``in_ready`` after edge 258, counting the first edge that samples the reset high as edge 1. The interface specification gives what a reset drops and what it keeps.

Speed grade of 1.0 GHz
----------------------

Release 1.4 is the block at 1.0 GHz, a drop-in replacement for release 1.3: the same function and the same cycle at every port (release 1.3's testbench gives the same port activity cycle for cycle in all twelve runs), and the same outline, pins, pin order and feed points (sign-off's frozen check against release 1.3's layout, rebuilt from its commit). Release 1.3 stays the 900 MHz grade and is buildable from its commit.

``core_clk`` has a period of 1,000 ps in the functional mode, timed at SS 0.63 V 100 C with 33 ps of setup uncertainty, 8 ps of hold uncertainty, 5% on-chip variation on cells and nets and 10% on the SRAMs; scan shift stays at 100 MHz. The port budgets are the neighbours' as before: 444 ps of input and output delay on the west edge, 555 ps on the east edge, counted from the mean clock arrival at the registers, with the same drivers and loads. Sign-off gives +16.2 ps of setup at SS and +5.5 ps of hold at FF (shift mode; +7.1 ps in the functional mode), and the layout would close up to 1.016 GHz (runs/release-1.4.rst).

Release 1.5 keeps the grade, the budgets, the drivers and loads and the function, and its layout gives +10.7 ps of setup at SS and +6.0 ps of hold at FF (run release-1.5 at commit 5df49c6). The worst port slacks against these budgets in the functional mode, on release 1.5's final netlist and SPEF under the committed constraints, are below; the hand-off constraint files give the same within 0.001 ps and the Liberty views within 0.7 ps:

======  =================  =================  =================  =================
corner  input setup (ps)   input hold (ps)    output setup (ps)  output hold (ps)
======  =================  =================  =================  =================
SS      11.7               35.3               137.3              80.0
TT      128.6              21.9               231.8              55.0
FF      187.4              9.2                286.2              41.9
======  =================  =================  =================  =================

The input with least setup slack at SS is ``out_ready`` on the east edge, which reaches the output FIFO's count; it had 33.4 ps in release 1.4, and the power-recovery stage, which now reads sign-off's parasitics, spent the difference on slower thresholds down to its floor. The Liberty views give the arcs a top level times against: at SS, setup times of -113.0 to 106.6 ps and hold times of 158.0 to 204.5 ps at the 53 timed inputs, and clock-to-output of 337.9 to 495.4 ps at the 52 outputs, measured from the ``core_clk`` pin with the clock tree inside.

Clock enables of release 1.7
----------------------------

Release 1.7 changes no port, pin, pin order, outline, macro place or feed point of release 1.5, which sign-off's frozen check confirms against release 1.5's layout rebuilt from its commit, and the function and the cycle at every port are release 1.5's (its twelve testbench runs give the same port activity cycle for cycle). Four register banks that clocked every cycle now load through clock gates (the specification's Power section). The block was synthesized and laid out again, so the top level must take the new views. For the top level it changes:

=============================================  ========================  ========================
figure                                         release 1.5 (5df49c6)     release 1.7 (ebd5277)
=============================================  ========================  ========================
power on the workload at TT, 1.0 GHz           27.57 mW                  26.86 mW
standard cells                                 10.90 mW                  10.19 mW
static drop, VDD / VSS (stated macro power)    0.59% / 0.51%             0.59% / 0.51%
mean clock arrival, SS / TT / FF               274.0 / 201.4 / 160.1 ps  279.7 / 205.7 / 164.0 ps
setup at SS / hold at FF, sign-off             +10.7 / +6.0 ps           +10.2 / +5.3 ps
worst input setup at SS (``out_ready``)        11.7 ps                   22.0 ps
worst input hold at FF                         9.2 ps                    5.3 ps
worst output setup at SS                       137.3 ps                  116.8 ps
=============================================  ========================  ========================

The port slacks are those of the committed constraints on the final netlist and SPEF in the functional mode, which the hand-off constraint files give within 0.001 ps. The flow now times the ports' setup 3 ps tighter than the budgets, which raised ``out_ready``'s slack. Release 1.7's worst input hold at FF, in both modes, is ``scan_in[7]`` to the scan input of a MAC unit's flip-flop, through its port buffer and three hold buffers.

Link restart
------------

Release 1.1 adds one configuration field and changes nothing at the pins, the outline, the power grid or the feed points. A configuration word with field code 4 in ``in_data[31:16]`` and a link index L in ``in_data[15:0]`` returns link L to its state after reset: zero coefficients and history, the initial inverse correlation and a pilot count of zero. The modem sends it when it gives a link index to a new channel, after a beam switch or a handover, instead of ``core_rst_n``, which clears all 256 links and drops every beat in flight. The word travels through the input queue like any other, so pilots of L ahead of it still use the old model and deliver their predictions, and pilots behind it start from the cleared state. A value of N or more is dropped. The restart gives no output beat. It takes the issue slot of one frame (15 cycles) and waits behind a pilot of the same link that is still in flight, so a burst of restarts costs 15 cycles each. The interface specification lists the cases where a restart meets other requests.

Placement at the top level
--------------------------

The west edge abuts the channel estimator, whose outputs must reach ``in_*`` within the 0.444 ns input budget and whose load on ``in_ready`` is 4 fF. The east edge faces the CSI report engine across a channel of about 50 um (12 fF), with 0.555 ns of budget in each direction. The scan ports sit on the south edge, one ``scan_in`` and ``scan_out`` pair under each eighth of the width, with ``scan_en`` in the middle.

Release 1.5's outline is smaller than that of releases 1.0 to 1.4, so the top level must place it anew from the new LEF:

=====================  ===================================  ===================================
figure                 releases 1.0 to 1.4                  release 1.5
=====================  ===================================  ===================================
die (um)               187.164 x 159.840 (29,916 um2)       183.222 x 157.680 (28,890 um2)
core (um)              2.160 to 185.004, 2.160 to 157.680   2.160 to 181.062, 2.160 to 155.520
aspect (width:height)  1.171                                1.162
west pins (M4), y      50.268 to 60.060                     49.596 to 59.292
east pins (M4), y      16.092 to 52.572                     15.900 to 51.852
south pins (M5), x     5.868 to 181.308                     5.772 to 177.468
=====================  ===================================  ===================================

Every port keeps its edge, layer, pin shape and order along the edge, which sign-off's frozen check confirms against release 1.4's layout. A pin's place along its edge is scaled with the edge's length and set on the track grid, so each pin moves by at most 0.8 um on the west and east edges and 3.9 um on the south edge. ``core_clk`` and ``core_rst_n`` keep their places at the lower-left corner (x 0.042, y 2.172 and 2.364). The macros moved down with the north edge and keep their places from the west edge.

Power
-----

The block draws 26.86 mW on the sustained workload at TT at 1.0 GHz (release-1.7 at commit ebd5277): 10.19 mW in standard cells and 16.67 mW in the SRAM macros, their Liberty power at 1.0 GHz and the stated 4 mW and 1.5 mW, which are given at 900 MHz. With the stated power scaled to 1.0 GHz (4.44 mW and 1.67 mW) the total would be 28.42 mW, an estimate. Release 1.5 drew 27.57 mW, 10.90 mW of it in standard cells. The standard cells leak 0.07 mW at TT and 0.52 mW at SS 100 C; the SRAMs' typical views give 0.77 mW. The specification's Power section splits these figures by group against release 1.5's, and runs/release-1.7.rst by unit and register bank.

The static drop in sign-off, with the stated macro power at 900 MHz, is 0.59% on VDD and 0.51% on VSS, both worst at the history bank 0 macro (release-1.7 at commit ebd5277; limit 3%, release 1.5 the same). Scaled by the ratio of the block's currents with the macro power at 1.0 GHz (28.42 against 26.86 mW, 1.058), it is about 0.62% and 0.54%, and at most 0.65% and 0.57% if the drop there came from the macro alone (1.111 times); these are estimates.

The block has VDD and VSS only. Its M8 and M9 straps form a mesh, and the top level must land its grid on the M9 straps at the feed points below, which ``csi_predictor_feeds.toml`` also lists one by one. The points stand at most 43.2 um apart (four pitches of the block's mesh), a pitch derived from the static drop limit of 3% on each rail. They are a requirement on the modem grid, because a sparser landing, or one that feeds along whole straps only at the block's edge, breaks the block's drop budget. The block's own share of a hierarchical drop budget is the whole 3% here, and the top level's drop adds to it.

A feed point stands at every pairing of an x and a y of its net, 20 points for each net, in um from the lower-left corner of the outline. flow/views.tcl writes this table into the views' work folder (feeds_table.rst) from the points of the power grid stage, and the one below comes from the release-1.7 layout (commit ebd5277), with release 1.5's points. The points equal signoff/feeds.toml. Release 1.5's smaller outline moves the mesh and so the points: the top level must land its grid at these places, not at those of releases 1.0 to 1.4.

===  =====  ========================================  ================================
net  layer  x (um)                                    y (um)
===  =====  ========================================  ================================
VDD  M9     17.560, 60.760, 93.160, 125.560, 157.960  17.560, 60.760, 93.160, 136.360
VSS  M9     14.960, 58.160, 90.560, 122.960, 166.160  25.760, 58.160, 101.360, 133.760
===  =====  ========================================  ================================

Spare cells
-----------

The layout holds 24 clusters of spare cells for metal-only changes, named ``spare_N_*`` by cluster (N from 0 to 23). Each cluster has a scan flip-flop (SDFHx1), four NAND2x1, a NOR2x1, two INVx1, an AOI21x1, an OAI21x1, an XNOR2x1 and a BUFx2, enough for a register with an enable, a 2:1 mux and a small compare, and a TIELOx1 that holds every input of the cluster low through the net ``spare_N_tie_lo``. The outputs are open. A metal-only change disconnects the inputs it needs from the tie net and wires them, and the cells keep their places. Every register of the logic lies within 30 um (Manhattan) of a cluster's centre (26.7 um at most in release 1.5, 29.5 um in release 1.4). The spare flip-flops are on no scan chain and their clock pins are tied low, so they are no clock sinks. The gates and tie nets carry dont_touch in the flow. The placement picture of the README marks the clusters.

Release 1.2's clamp of m was made on release 1.1's layout with ten spare cells, and needed five NAND functions in the cluster nearest the decoder, which held four; so each cluster now holds a fourth NAND2. Releases 1.3 to 1.5 are placed anew, and all 24 clusters are whole: 288 spare cells (24 of them flip-flops) and 24 tie cells.

Synthesis maps each unit on its own from release 1.3, and every cell's name begins with its unit's path (``u_decoder._123_``). A functional change inside one unit, synthesized again, leaves the other units' cells and connections as the layout holds them (``make unit-isolation``), so a metal-only fix meets in its equivalence check the structures that the layout holds.

Scan
----

Eight chains run between ``scan_in[i]`` and ``scan_out[i]``, with lengths within 5% of each other. ASAP7's scan flip-flop has only an inverting output, so the data on a chain alternates polarity from one flip-flop to the next, and the pattern at ``scan_out[i]`` is the shifted pattern inverted once for each flip-flop on the chain. ``scan_en`` also drives the clock gates' test enable. Shift runs at 100 MHz. From release 1.5 the chains are stitched again after the clock tree, each visiting its flip-flops one clock net at a time, so the order of the flip-flops on a chain differs from release 1.4's; the ports and the chains' lengths are the same, and the scan-shift check of the project flushes every chain on the final netlist.

Estimates
---------

The SRAM macros have typical Liberty views only. Every timing figure through them is taken with the typical view at each corner and twice the cells' derate (10%), and the power and drop figures use the stated 4 mW for each 256x256 and 1.5 mW for each 256x32 macro at 900 MHz. These figures are estimates. The cell count is an estimate of the synthesized design (44,381 cells before scan, clock tree and repair, in releases 1.4 and 1.5; 43,976 in release 1.3).

Derivative with 256x32 state memories
-------------------------------------

``csi_predictor_ram32`` is a second configuration of the block for a top level that stocks the 256x32 SRAM macro only: its two state memories are each built from eight ``fakeram7_256x32`` slices, so it holds twenty 256x32 macros and no 256x256. Its function, the cycle at every port, the clock, both modes, the port names, budgets, drivers and loads, and each interface's edge and pin order are the product's (release 1.5). Release 1.5's twelve testbench runs give the same port activity cycle for cycle on its RTL, and sign-off's frozen check finds the ports and their order on every edge unchanged against release 1.5's layout.

The top level chooses one configuration and reads its views. ``make VARIANT=ram32 views`` writes the derivative's views into build/csi_predictor_ram32/views/, with the same file and cell names as the product's (``csi_predictor.lef``, ``csi_predictor_ss.lib`` and so on), so the two are exchanged by the folder that the top level reads, with no change to its netlist or its port connections. Its outline is its own, so the top level places it from its own LEF:

=====================  ===================================  ===================================
figure                 product (releases 1.5 and 1.7)       derivative (releases 1.6 and 1.7)
=====================  ===================================  ===================================
die (um)               183.222 x 157.680 (28,890 um2)       184.356 x 157.680 (29,069 um2)
core (um)              2.160 to 181.062, 2.160 to 155.520   2.160 to 182.196, 2.160 to 155.520
aspect (width:height)  1.162                                1.169
west pins (M4), y      49.596 to 59.292                     49.596 to 59.292
east pins (M4), y      15.900 to 51.852                     15.900 to 51.852
south pins (M5), x     5.772 to 177.468                     5.820 to 178.572
SRAM macros            4 x 256x32, 2 x 256x256              20 x 256x32
=====================  ===================================  ===================================

The west and east pins keep their places, since the height is the same; the south pins are spread over the 1.134 um longer edge. core_clk and core_rst_n stay at the lower-left corner. The high word's eight slices stand along the south edge, under the scan pins, which the router reaches over them on M5.

Release 1.7 lays the derivative out again with the clock enables of the product, in release 1.6's outline with its macro places, pins and feed points (sign-off's frozen check against release 1.6's derivative, rebuilt from its commit), and its grid now joins the cell row above the south slices to the straps. Timing at the ports uses the product's budgets. The worst port slacks of the derivative's views in the functional mode (run release-1.7 at commit ebd5277; release 1.6's in brackets):

======  =================  =================  =================  =================
corner  input setup (ps)   input hold (ps)    output setup (ps)  output hold (ps)
======  =================  =================  =================  =================
SS      13.6 (16.9)        33.9 (34.5)        168.0 (138.8)      121.7 (117.7)
TT      130.0 (131.6)      19.0 (18.3)        252.3 (231.4)      78.5 (75.4)
FF      183.7 (189.7)      7.7 (7.4)          300.5 (284.8)      54.3 (52.0)
======  =================  =================  =================  =================

The clock tree reaches 9,960 register and 20 SRAM clock pins, the slices behind their wrapper's clock gate (two state-memory gates for sixteen slices, four history gates for four banks); by the own clock check (run release-1.7 at commit ebd5277; release 1.6's in brackets):

======  ==============  =====================  ==================
corner  insertion (ps)  skew (ps)              mean arrival (ps)
======  ==============  =====================  ==================
SS      319.0 (305.0)   43.1 (51.0)            281.3 (268.3)
TT      233.1 (226.0)   29.6 (37.1)            206.7 (199.0)
FF      185.5 (182.5)   22.0 (28.8)            165.0 (159.5)
======  ==============  =====================  ==================

The derivative draws 50.36 mW on the sustained workload at TT at 1.0 GHz by sign-off's power check (run release-1.7 at commit ebd5277): 10.26 mW in standard cells (release 1.6 11.03 mW), 10.10 mW of the twenty macros' Liberty power and their stated 30.0 mW (1.5 mW each, given at 900 MHz). The eight slices of a state word all see each access, and by their Liberty views sixteen slices draw more than two 256x256 macros, so the macros' Liberty power is almost four times the product's 2.67 mW. From release 1.7 the derivative reads limits of its own, with the stated power of the 256x32 macro alone, so sign-off's power and drop checks judge it; on release 1.6's derivative they gave 11.03 mW and a drop of 1.30% and 0.59% (runs/derivative-power-ir.rst).

The static drop in sign-off with the stated macro power is 0.65% on VDD (4.55 mV) and 0.60% on VSS (4.17 mV), both at slice 2 of the high word, against 3% (release 1.6: 1.30% and 0.59%). Scaled by the ratio of the block's currents with the macro power at 1.0 GHz (1.066), it is about 0.69% and 0.64%, an estimate. Release 1.6's VDD figure lay in the first cell row above the south slices, whose rail had no via up to the straps between x 35 and 138 um; the grid's halos now end one row short of that row, and its worst node there fell from 9.07 to 2.45 mV.

The derivative's feed points stand closer than the product's (32.4 um against 43.2 um), since the grid stage derives their pitch from the drop target with the twenty macros' stated power. signoff/feeds_ram32.toml holds them, and ``csi_predictor_feeds.toml`` of the derivative's views lists them one by one:

===  =====  =================================================  ========================================
net  layer  x (um)                                             y (um)
===  =====  =================================================  ========================================
VDD  M9     17.560, 49.960, 82.360, 103.960, 136.360, 168.760  17.560, 49.960, 82.360, 114.760, 136.360
VSS  M9     14.960, 47.360, 79.760, 112.160, 133.760, 166.160  14.960, 47.360, 79.760, 112.160, 144.560
===  =====  =================================================  ========================================

The spare cells, scan chains and reset behave as in the product: 24 clusters (every register within 28.7 um of one, release-1.7), eight chains of 1,245 flip-flops.

Derivative in a portrait outline
--------------------------------

``csi_predictor_tall`` (release 1.8) is the product of release 1.7 for a modem whose floorplan gives the block a slot about 1.2 times as tall as it is wide. Its RTL, netlist, function, the cycle at every port, the clock, both modes, the port names, budgets, drivers and loads, and each interface's edge and pin order are release 1.7's product's: release 1.5's twelve testbench runs give the same port activity cycle for cycle on its RTL, and sign-off's frozen check finds the ports and their order on every edge unchanged against release 1.7's layout, rebuilt from its commit. ``make VARIANT=tall views`` writes its views into build/csi_predictor_tall/views/ with the product's file and cell names, so the top level exchanges the two by the folder that it reads. The neighbours are the product's: the channel estimator abuts the west edge, the CSI report engine lies across a channel of about 50 um east, test reaches the south edge, and the clock enters at the lower-left corner.

The top level places the block from its own LEF, as drawn: it is not the product turned, since its pins stay on the product's edges and layers (M4 on the west and east edges, M5 on the south edge), which a rotated product would not keep. Figures from the run release-1.8 at commit a3b3ea4 (the product's from release-1.7 at commit ebd5277):

=====================  ===================================  ===================================
figure                 product (releases 1.5 and 1.7)       csi_predictor_tall (release 1.8)
=====================  ===================================  ===================================
die (um)               183.222 x 157.680 (28,890 um2)       155.520 x 185.760 (28,889 um2)
core (um)              2.160 to 181.062, 2.160 to 155.520   2.160 to 153.360, 2.160 to 183.600
aspect                 1.162 (width over height)            1.194 (height over width)
west pins (M4), y      49.596 to 59.292                     74.556 to 84.252
east pins (M4), y      15.900 to 51.852                     4.668 to 12.924, 0.192 um apart
south pins (M5), x     5.772 to 177.468                     5.196 to 150.300, ``scan_en`` at 77.868
clock and reset (M4)   x 0.042, y 2.172 and 2.364           the same
SRAM macros            4 x 256x32, 2 x 256x256              the same
=====================  ===================================  ===================================

What the top level does otherwise than for the product:

- The ``out_*`` bus (44 pins) leaves the block in the lowest 13 um of the east edge, below the two state macros that stand one above the other against that edge, at the product's least spacing of 0.192 um; the report engine's bus crosses the channel to the south-east corner rather than to the middle of the edge. The pins keep the product's order.
- The ``in_*`` bus (44 pins) stands 74.6 to 84.3 um up the west edge, with the product's spacing, facing the decoder; the estimator's outputs meet it there.
- The scan pins keep one ``scan_in`` and ``scan_out`` pair under each eighth of the narrower south edge, with ``scan_en`` in the middle.
- The modem grid lands at the feed points below, which follow the portrait mesh; those of the product do not fit.

Timing at the ports uses the product's budgets. The derivative's flow times the ports' setup and hold 3 ps tighter than the budgets. The worst port slacks of the derivative's views in the functional mode (run release-1.8 at commit a3b3ea4; the product's release 1.7 in brackets; the worst input hold at every corner is a scan input):

======  =================  =================  =================  =================
corner  input setup (ps)   input hold (ps)    output setup (ps)  output hold (ps)
======  =================  =================  =================  =================
SS      24.9 (22.0)        40.1 (16.2)        103.3 (116.8)      112.9 (115.2)
TT      136.9 (130.4)      20.8 (15.1)        215.4 (219.0)      72.2 (75.3)
FF      196.0 (185.9)      8.9 (5.3)          277.1 (278.3)      48.0 (52.9)
======  =================  =================  =================  =================

The worst input setup is ``out_ready`` at every corner and the worst output setup ``out_valid``. The clock tree reaches 9,960 register and 6 SRAM clock pins; by the own clock check (run release-1.8 at commit a3b3ea4; the product's release 1.7 in brackets):

======  ==============  =====================  ==================
corner  insertion (ps)  skew (ps)              mean arrival (ps)
======  ==============  =====================  ==================
SS      280.7 (316.4)   32.5 (33.7)            250.6 (279.7)
TT      207.0 (233.1)   25.3 (23.8)            184.9 (205.7)
FF      167.6 (186.8)   21.8 (21.6)            147.6 (164.0)
======  ==============  =====================  ==================

The tree arrives about 30 ps sooner at SS than the product's. The farthest clock sink from ``core_clk`` is the low word's state macro at the north-east corner, 301.2 um away (Manhattan), against the product's 312.3 um, since the half-perimeters of the two dies are nearly equal and the farthest registers of the product lay further east. A top level balanced to the product's views must take the derivative's arrivals from its own views.

The derivative draws 26.90 mW on the sustained workload at TT at 1.0 GHz by sign-off's power check (run release-1.8 at commit a3b3ea4): 10.23 mW in standard cells (the product 10.19 mW) and the SRAM macros' 16.67 mW, as in the product. The static drop in sign-off with the stated macro power is 0.57% on VDD (4.02 mV, at history bank 1) and 0.64% on VSS (4.47 mV, at history bank 0), against 3%. Its feed points stand 43.2 um apart, as the product's, and signoff/feeds_tall.toml holds them; ``csi_predictor_feeds.toml`` of its views lists them one by one:

===  =====  ==================================  ========================================
net  layer  x (um)                              y (um)
===  =====  ==================================  ========================================
VDD  M9     17.560, 60.760, 93.160, 136.360     17.560, 60.760, 93.160, 125.560, 168.760
VSS  M9     25.760, 58.160, 101.360, 133.760    14.960, 58.160, 90.560, 133.760, 166.160
===  =====  ==================================  ========================================

The spare cells, scan chains and reset behave as in the product: 24 clusters (every register within 24.2 um of one), eight chains of 1,245 flip-flops.

Speed grade of 1.1 GHz
----------------------

``csi_predictor_fast`` is the product of release 1.7 for a modem whose spine runs ``core_clk`` at 1.1 GHz. Its RTL, function, ports, the cycle of every beat at every port, both modes, the port names, budgets in picoseconds, drivers and loads are release 1.7's product's: no register was added, so the output latency is the product's, and release 1.7's twelve testbench runs give the same output beats in the same cycles on both RTLs, with ``in_ready`` equal in every cycle (``make VARIANT=fast release-compare``). ``make VARIANT=fast views`` writes its views into build/csi_predictor_fast/views/ with the product's file and cell names, and their constraints run ``core_clk`` at 909 ps.

From release 1.10 the grade takes the product's slot: the die and core (183.222 by 157.680 um, core 2.160 to 181.062 by 2.160 to 155.520 um), every pin's edge, layer, shape and place, the pin order and the six macro places are the product's, which sign-off's frozen check confirms against release 1.7's product, and the modem grid lands on the product's 20 feed points a rail (signoff/feeds.toml; ``csi_predictor_feeds.toml`` of the grade's views holds the same points). One floorplan slot, one bus route and one grid pattern of the top level therefore take either hard macro. Release 1.9's grade, 1.944 um wider with its own pins and 30 feed points a rail, stays buildable from its commit.

What still differs for the top level, taken from the grade's own views rather than the product's:

- The clock is 909 ps at SS with the product's 33 ps of setup and 8 ps of hold uncertainty. The input and output budgets stay 444 ps (west) and 555 ps (east) from the mean clock arrival, so the top level's share of each path is the product's in picoseconds and a larger share of the cycle.
- The port slacks and the clock arrivals differ, as below; the state macros' clock gates take their clock one level up the tree, so those two macros are clocked ahead of the registers (46 ps before the registers' median arrival at SS, 20 ps at FF), which the views carry.
- The grade draws more power, and its drop is judged at the product's feed points, as below.

The worst port slacks of the grade's views in the functional mode (run r110-15, whose layout the run release-1.10 rebuilt byte for byte; release 1.9's grade in brackets):

======  =================  =================  =================  =================
corner  input setup (ps)   input hold (ps)    output setup (ps)  output hold (ps)
======  =================  =================  =================  =================
SS      16.2 (21.4)        28.0 (36.0)        58.6 (91.6)        106.5 (114.2)
TT      95.7 (102.1)       14.0 (18.3)        149.4 (168.3)      71.4 (72.1)
FF      138.8 (142.0)      8.9 (7.6)          201.9 (212.9)      51.9 (48.2)
======  =================  =================  =================  =================

The worst input setup is ``out_ready`` at every corner and the worst output setup ``out_data[0]``; the worst input hold is ``in_valid`` at SS and TT and ``scan_in[6]`` at FF, and the worst output hold ``scan_out[0]``. The clock tree reaches 9,960 register and 6 SRAM clock pins; by the own clock check (release 1.9's grade in brackets):

======  ==============  =====================  ==================
corner  insertion (ps)  skew (ps)              mean arrival (ps)
======  ==============  =====================  ==================
SS      286.5 (300.4)   57.5 (29.8)            246.6 (263.5)
TT      211.0 (221.0)   40.2 (18.2)            182.6 (195.6)
FF      170.3 (176.3)   31.4 (16.2)            146.3 (156.8)
======  ==============  =====================  ==================

The skew is wider than release 1.9's because the two state macros are clocked early on purpose; it counts the SRAM clock pins with the registers and stays under the 80 ps allowed. The registers of the ``in_*``, ``out_*`` and ``core_rst_n`` ports stand within 8.5 ps of the mean arrival at SS (own check), and those of every port path, the scan ports' included, within 8.7 ps (sign-off's clocks check). The farthest clock sink from ``core_clk`` is an output buffer register at the east edge, 290.5 um away (Manhattan).

The grade draws 28.28 mW on the sustained workload at TT at 1.1 GHz by sign-off's power check: 11.42 mW in standard cells (release 1.9's grade 11.44 mW) and 16.86 mW in the SRAM macros, whose stated power sign-off counts at its 900 MHz figure; with that power scaled to 1.1 GHz (4.89 and 1.83 mW a macro) the block draws about 31.4 mW, an estimate. At the product's 20 feed points a rail, the static drop in sign-off with the stated macro power is 0.60% on VDD (4.19 mV) and 0.53% on VSS (3.67 mV), both at clock buffers in the MAC units, and the own drop check with the stated power scaled to 1.1 GHz reads 0.77% and 0.65%, at history bank 0, against 3%. The grid stage's estimate at the floorplan, at activity 0.1 with free-running SRAM clocks, was 1.94%.

Open items
----------

The block is not signed off. Its whole sign-off (release-1.7 at commit ebd5277) is SIGNOFF OPEN with one open check, held as a tool item, and so are those of ``csi_predictor_ram32`` (release-1.7), ``csi_predictor_tall`` (release-1.8 at commit a3b3ea4) and ``csi_predictor_fast`` (release-1.10 at commit 4b5561c). The testbench catches 25 of 30 drawn mutants, where 26 are required; the five survivors change logic whose result reaches no output at the ports, and the testbench's README gives the argument for each. The RTL asserts the claim behind each argument in every run, three stimulus attempts did not reach them, and the sign-off's equivalence screen cannot decide them within its fixed limits. Setup at SS is +10.2 ps, just over the +10 ps of the target: the power-recovery stage spends the slack above its floor, so the grade has little margin. The gated banks' assertions are checked in simulation, not by a formal proof. The stated SRAM power is given at 900 MHz, so power and drop at 1.0 GHz and 1.1 GHz are estimates. The speed grade closes with +12.2 ps of setup at SS at 909 ps and +4.1 ps of hold at FF in the product's slot. Every other check of the sign-off, the view check and every check of the project's own pass on the delivered layouts.
