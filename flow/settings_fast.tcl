# csi_predictor_fast: the 1.1 GHz speed grade (909 ps) of release 1.7's product, with its own functional
# constraints and synthesis border times, in the product's slot: the product's outline, pins, pin order, macro
# places and feed points, so that one floorplan slot, bus route and grid pattern of the top level takes either
# hard macro; everything else is the product's unless set below
set outline_file [file dirname [info script]]/outline.tcl
# a trial outline, for a trial layout in a build folder of its own
if {[info exists ::env(OUTLINE_FILE)]} { set outline_file $::env(OUTLINE_FILE) }

# power grid
# The grid stage lands on the product's feed points (20 a rail, 43.2 um apart) and holds the drop there to the
# requirement's 3%. Its aim of 2% allows for its estimate at activity 0.1 with free-running SRAM clocks; the
# workload draws 28.3 mW by sign-off (release 1.9's grade at 1.1 GHz, SRAMs at their stated power).
set feed_points_file signoff/feeds.toml
set workload_power_mw 28.3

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
