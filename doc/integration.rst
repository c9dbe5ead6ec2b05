Integration notes
=================

The CSI channel predictor is delivered as one flat hard macro, ``csi_predictor``, for the modem's top level. This note gives what the top level must provide and what it receives. The ports and their protocol are specified in the interface specification, and the function in the plan.

Deliverables
------------

``make views`` writes the hand-off views into build/views/ from the final routed database:

=============================  ==============================================================
file                           content
=============================  ==============================================================
``csi_predictor.gds``          layout, standard cells as instances of the kit's cells, SRAMs as the kit's abstracts
``csi_predictor.lef``          abstract: outline, pins on M2 to M7 (core_clk on M4), obstructions, supply pins on M9
``csi_predictor_ss.lib``       timing model at SS (0.63 V, 100 C)
``csi_predictor_tt.lib``       timing model at TT (0.70 V, 25 C)
``csi_predictor_ff.lib``       timing model at FF (0.77 V, 0 C)
``csi_predictor.v``            final netlist, fill and taps left out
``csi_predictor.spef``         parasitics of the final layout
``csi_predictor_func.sdc``     mission-mode constraints
``csi_predictor_shift.sdc``    scan shift constraints
=============================  ==============================================================

Each Liberty view is written in a session with its own corner alone, so the fast view carries the fast clock-to-output. The SRAM macros have typical Liberty views only, so every figure that passes through them is an estimate.

Clock and reset
---------------

``core_clk`` enters on the west edge at the lowest track, at the lower-left corner, on M4. The block's tree has an insertion delay of at most 350 ps and a skew of at most 80 ps at every corner, and the top level balances the estimator and the report engine against it on the same spine. Port budgets count from the mean clock arrival at the block's registers, so the top level must deliver ``core_clk`` to the block's port with the latency that the timing views assume.

``core_rst_n`` is synchronous and must be low for at least 4 cycles. It may be driven from a register of the ``core_clk`` domain without a synchronizer.

Placement at the top level
--------------------------

The west edge abuts the channel estimator, whose outputs must reach ``in_*`` within the 0.444 ns input budget and whose load on ``in_ready`` is 4 fF. The east edge faces the CSI report engine across a channel of about 50 um (12 fF), with 0.555 ns of budget in each direction. The scan ports sit on the south edge, one ``scan_in`` and ``scan_out`` pair under each eighth of the width, with ``scan_en`` in the middle.

Power
-----

The block has VDD and VSS only. Its M8 and M9 straps form a mesh, and the top level must land its grid on the M9 straps at the feed points that ``signoff/feeds.toml`` lists. The points stand at most 43.2 um apart (four pitches of the block's mesh), a pitch derived from the static drop limit of 3% on each rail, and they are a requirement on the modem grid: a sparser landing, or one that feeds along whole straps only at the block's edge, breaks the block's drop budget. The block's own share of a hierarchical drop budget is the whole 3% here; the top level's drop adds to it.

Scan
----

Eight chains run between ``scan_in[i]`` and ``scan_out[i]``, with lengths within 5% of each other. ASAP7's scan flip-flop has only an inverting output, so the data on a chain alternates polarity from one flip-flop to the next, and the pattern at ``scan_out[i]`` is the shifted pattern inverted once for each flip-flop on the chain. ``scan_en`` also drives the clock gates' test enable. Shift runs at 100 MHz.
