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

# power recovery
# At 909 ps the routed changes cost more than the stage's estimate allowed for: with the product's margins the
# first layout in the grade's own outline (run r19-5) read setup at SS 12.0 ps before routing and 8.6 ps after,
# on a multiplier, and hold at FF 3.1 ps on a write data bit into the low word's state macro, whose two hold
# buffers the stage had removed; taking every threshold step back could not restore them. The changes therefore
# keep 15 ps of setup, and hold buffers go only where hold keeps 8 ps over the stage's floor of 5 ps.
set power_setup_margin 15
set power_remove_hold_floor 8
