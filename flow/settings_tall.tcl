# csi_predictor_tall: release 1.7's product netlist in a portrait outline, 1.2 times as tall as wide, with
# macro and pin places of its own (make outline VARIANT=tall); everything else is the product's
set outline_file [file dirname [info script]]/outline_tall.tcl
# a trial arrangement's outline, for weighing arrangements in a build folder of its own
if {[info exists ::env(OUTLINE_FILE)]} { set outline_file $::env(OUTLINE_FILE) }
# The product's soft blockage covers a channel between the history banks and the west state macro that is too
# narrow for rows of its own; here no such channel holds logic that the blockage should keep out.
set history_channel_blockage 0

# power grid
# the macros' grid halos end one row short of the first cell row beside them, as in csi_predictor_ram32, so
# the core's straps reach every rail at their pitch
set macro_grid_row_clearance $row_height

# timing
# Sign-off read the first layout's hold at FF 1.9 ps worse than the flow (+3.5 against +5.4 ps, run r18-4), on
# in_type[1] to the decoder, a port path: the flow picks the reference register for the port budgets before it
# reads the parasitics, and sign-off after, and the pick moves the ports' hold by a few ps either way (at FF alone
# the flow's way picked a register 3.5 ps earlier than sign-off's, and the path read +1.8 ps). The ports' setup
# keeps the product's 3 ps, and their hold is timed 3 ps tighter too.
set port_hold_margin 3
