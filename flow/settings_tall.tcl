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
