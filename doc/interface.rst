CSI channel predictor interface
===============================

The block has one clock, ``core_clk``, one synchronous reset, ``core_rst_n``, an input stream from the channel estimator on the west edge, an output stream to the CSI report engine on the east edge, and scan ports on the south edge. Every output is driven straight from a register and there is no combinational path from an input port to an output port.

Ports
-----

=================  ===  =====  =====  ==================================================
port               dir  width  edge   function
=================  ===  =====  =====  ==================================================
``core_clk``       in   1      west   clock, 900 MHz, enters at the lower-left corner
``core_rst_n``     in   1      west   synchronous reset, active low
``in_valid``       in   1      west   input beat valid
``in_ready``       out  1      west   input beat taken at an edge where both are high
``in_data``        in   32     west   complex sample, I in [31:16], Q in [15:0], each Q1.15, or a configuration word
``in_link``        in   8      west   link index
``in_type``        in   2      west   0 pilot, 1 configuration word, 2 and 3 reserved
``out_valid``      out  1      east   output beat valid
``out_ready``      in   1      east   output beat taken at an edge where both are high
``out_data``       out  32     east   predicted sample, format of ``in_data``
``out_link``       out  8      east   link index
``out_horizon``    out  2      east   horizon minus one (0 is one instant ahead)
``scan_en``        in   1      south  scan shift enable, also the clock gates' test enable
``scan_in``        in   8      south  scan chain inputs
``scan_out``       out  8      south  scan chain outputs
=================  ===  =====  =====  ==================================================

Timing at the ports
-------------------

Port budgets count from the mean clock arrival at the registers, because the estimator and the report engine hang on the same clock spine. A budget applies to both directions across its edge.

=============================  ==========  ===========  ============  ======
ports                          mode        input delay  output delay  load
=============================  ==========  ===========  ============  ======
``in_*``, ``core_rst_n``       func        0.444 ns     0.444 ns      4 fF
``out_*``                      func        0.555 ns     0.555 ns      12 fF
``scan_*``                     func        0.444 ns     0.555 ns      4 fF
every port                     shift       4.0 ns       5.0 ns        12 fF
=============================  ==========  ===========  ============  ======

Minimum delays are zero. Inputs are driven by ``BUFx2_ASAP7_75t_L``. In the ``func`` mode ``scan_en`` is held at 0. In the ``shift`` mode the clock runs at 100 MHz and ``scan_en`` is free.

Streams
-------

Both streams use a valid/ready handshake: a beat moves at a rising edge of ``core_clk`` at which valid and ready are both high. Once valid is high, the beat must be held unchanged until it moves. ``in_ready`` may fall or rise in any cycle, except as stated below, but it does not wait for ``in_valid``: after the init sweep, and outside a reset, it is high whenever the input queue holds no beat. ``out_valid`` falls only at the edge at which its beat moves, or at a reset.

An input beat is a pilot (``in_type`` 0), a configuration word (1) or a reserved beat (2, 3). Every beat offered is eventually taken. A configuration word carries a field code in ``in_data[31:16]`` and a value in ``in_data[15:0]``, as the specification's Configuration section gives; its ``in_link`` is ignored. Field code 4 restarts the link that its value names (the specification's Restart section): the link's model and history return to their state after reset, as after a beam switch or a handover has given the link index to a new channel, and the other links keep theirs.

Each valid pilot for link L (L below the link count N that stands when the pilot reaches the head of the input queue) gives exactly H output beats, where H stands at that same moment. They carry ``out_link`` = L and ``out_horizon`` = 0 to H - 1 in that order. The beats of different pilots leave in the order in which the pilots were taken at the input. The output stream is therefore a function of the input beats alone, whatever the gaps in ``in_valid`` and ``out_ready``.

Where requests meet
-------------------

=================================================  =================================================================
case                                               outcome
=================================================  =================================================================
two pilots for one link back to back               the second waits until the first's state is written back, then sees the updated state and history; its outputs follow the first's
configuration word behind queued pilots            takes effect only when it reaches the head of the queue; pilots ahead of it use the old values, pilots behind it the new ones
configuration word with H or N out of range        taken and dropped; the field keeps its value
m word with value 0, 1 or 2                        taken; m becomes 3 when the word reaches the head of the queue
m word with value 8, or any value up to 0xFFFF     taken; m becomes 7 when the word reaches the head of the queue
clamped m word directly behind queued pilots       the pilots ahead of it keep the old m; the first pilot behind it takes the clamped m
configuration word with an unknown field code      taken and dropped
pilot with ``in_link`` at or above N               taken and dropped, N being the value at the head of the queue; no output, no state change
reserved beat                                      taken and dropped
output buffer full (``out_ready`` low)              new pilots wait in the input queue and then hold ``in_ready`` low; no frame stops and no beat is lost
pilot for a link whose state is being reloaded     not possible: a reload is part of the update and ends before write-back
restart behind queued pilots of the same link      the pilots ahead of it use and update the old state and deliver their predictions; the restart acts after the last one's write-back
restart of a link with a pilot in flight           waits at the head until that pilot's write-back, and beats behind it wait too
two restarts back to back                          each takes the issue slot of one frame; a second restart of the same link writes the same reset state again
restart with a value at or above N                 taken and dropped, N being the value at the head of the queue; no state change
restart directly followed by a pilot of its link   the pilot issues one frame later at the earliest and starts from the state after reset
restart inside a reset                             dropped with every other queued beat; the init sweep clears every link anyway
=================================================  =================================================================

The order between the input stream and the output stream is fixed by the rules above. The number of cycles between a pilot and its predictions is not part of the interface.

Reset
-----

``core_rst_n`` is synchronous and active low, and must be held low for at least 4 cycles. The registers behind ``in_ready`` and ``out_valid`` are reset straight from the port, so both are low after the first edge at which the reset is sampled, and no beat moves at any later edge while the reset lasts. A beat that moves at that first edge still finds the core out of reset: an input beat is taken and then dropped by the reset one edge later, and an output beat is delivered. A reset drops all input beats not yet acted on, all links in flight and every output beat not yet taken, and returns m, H and N to 4, 4 and 256. After the reset ends the block clears every link in 256 cycles, holding ``in_ready`` low, and then raises ``in_ready``. Counting the first edge that samples ``core_rst_n`` high as edge 1, ``in_ready`` is high after edge 258. A beat offered in the first cycle with ``in_ready`` high is taken. The control outputs ``in_ready`` and ``out_valid`` are never unknown after the first edge at which the reset is sampled.
