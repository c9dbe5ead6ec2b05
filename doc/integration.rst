Integration notes
=================

The CSI channel predictor is delivered as one flat hard macro, ``csi_predictor``, for the modem's top level. This note gives what the top level must provide and what it receives. The ports and their protocol are specified in the interface specification, and the function in the plan.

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

Each Liberty view is written in a session with its own corner alone, so the fast view carries the fast clock-to-output. The views hold the block's on-chip variation in their setup and hold checks, while their clock-to-output arcs are nominal and take the top level's derates. With the derates, drivers and loads of the constraint files, the views give every port slack of the final layout within 0.7 ps at each corner (views of the sign-off 3 layout). The SRAM macros have typical Liberty views only, so every figure that passes through them is an estimate.

Clock and reset
---------------

``core_clk`` enters on the west edge at the lowest track, at the lower-left corner, on M4. The block's tree has an insertion delay of at most 350 ps and a skew of at most 80 ps at every corner, and the top level balances the estimator and the report engine against it on the same spine. Port budgets count from the mean clock arrival at the block's registers, so the top level must deliver ``core_clk`` to the block's port with the latency that the timing views assume.

``core_rst_n`` is synchronous and must be low for at least 4 cycles. It may be driven from a register of the ``core_clk`` domain without a synchronizer.

Placement at the top level
--------------------------

The west edge abuts the channel estimator, whose outputs must reach ``in_*`` within the 0.444 ns input budget and whose load on ``in_ready`` is 4 fF. The east edge faces the CSI report engine across a channel of about 50 um (12 fF), with 0.555 ns of budget in each direction. The scan ports sit on the south edge, one ``scan_in`` and ``scan_out`` pair under each eighth of the width, with ``scan_en`` in the middle.

Power
-----

The block has VDD and VSS only. Its M8 and M9 straps form a mesh, and the top level must land its grid on the M9 straps at the feed points below, which ``csi_predictor_feeds.toml`` also lists one by one. The points stand at most 43.2 um apart (four pitches of the block's mesh), a pitch derived from the static drop limit of 3% on each rail. They are a requirement on the modem grid, because a sparser landing, or one that feeds along whole straps only at the block's edge, breaks the block's drop budget. The block's own share of a hierarchical drop budget is the whole 3% here, and the top level's drop adds to it.

A feed point stands at every pairing of an x and a y of its net, 20 points for each net, in um from the lower-left corner of the outline. flow/views.tcl writes this table into the views' work folder (feeds_table.rst) from the points of the power grid stage, and the one below comes from the layout of sign-off 3. The points equal signoff/feeds.toml.

===  =====  ========================================  ================================
net  layer  x (um)                                    y (um)
===  =====  ========================================  ================================
VDD  M9     17.560, 60.760, 93.160, 125.560, 168.760  17.560, 60.760, 103.960, 136.360
VSS  M9     25.760, 58.160, 90.560, 133.760, 166.160  25.760, 58.160, 101.360, 133.760
===  =====  ========================================  ================================

Scan
----

Eight chains run between ``scan_in[i]`` and ``scan_out[i]``, with lengths within 5% of each other. ASAP7's scan flip-flop has only an inverting output, so the data on a chain alternates polarity from one flip-flop to the next, and the pattern at ``scan_out[i]`` is the shifted pattern inverted once for each flip-flop on the chain. ``scan_en`` also drives the clock gates' test enable. Shift runs at 100 MHz.
