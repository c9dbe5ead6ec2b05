# csi_predictor_fast: the 1.1 GHz speed grade (909 ps) of release 1.7's product, with its own functional
# constraints, synthesis border times and outline (make outline VARIANT=fast); everything else is the product's
set outline_file [file dirname [info script]]/outline_fast.tcl
# a trial outline, for a trial layout in a build folder of its own
if {[info exists ::env(OUTLINE_FILE)]} { set outline_file $::env(OUTLINE_FILE) }

# timing
# The flow picks the port budgets' reference register again each time it reads or estimates parasitics, as
# sign-off picks it with the parasitics read, so the ports need no margin for the pick (releases 1.7 and 1.8
# covered the difference by margins of 3 ps).
set port_budget_margin 0
set port_pick_after_parasitics 1
