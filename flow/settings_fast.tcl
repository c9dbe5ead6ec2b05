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

# placement
# At the product's density of 0.55 the placer set 7,956 of the state pipeline's cells east of the low word's state
# macro (the product 6,596) and 6,600 in the channel between the state macros, whose pins face it. Their nets cross
# the macro on M6, the only horizontal layer over it, and the global route ran one track over at the macro's faces
# in eight of eleven layouts at 0.55 (runs r110-1 to r110-11). At 0.60 (run r110-12) the channel takes 7,614 and the east
# side 4,807, the tightest area of the placement's route estimate falls from 120% to 107% with 0.2% of the die
# above 100% (1.9% before), and the worst setup slack before repair from -256 to -84 ps; both whole layouts at
# 0.60 routed with no edge over (runs r110-13 and r110-14).
set place_density 0.60

# timing
# The flow picks the port budgets' reference register again each time it reads or estimates parasitics, as
# sign-off picks it with the parasitics read, so the ports need no margin for the pick (releases 1.7 and 1.8
# covered the difference by margins of 3 ps).
set port_budget_margin 0
set port_pick_after_parasitics 1

# clock
# The SRAM models ask 50 ps of hold on every input at every corner. The write data registers of the state memories
# are clocked at FF 22.6 ps before the state macros' clock pins, behind the macros' own clock gates (run r110-1), so
# each of the 512 write data bits needed about two hold buffers: 691 of release 1.9's 1,042 hold buffers and 53 of
# its 80 um2. The macros' gates therefore take their clock one level up the tree, which removes the leaf buffer
# that fed each gate alone. Two levels took skew at SS to 86 ps, over the 80 ps allowed (run r110-3); one level
# keeps it at 40 ps (run r110-2).
set macro_gate_levels_up 1

# hold
# Hold repair aims at 6 ps (the product 8), and the power-recovery stage's hold floor is 3 ps (the product 5): the
# flow's hold equals sign-off's on the grade's layouts (release 1.9, run r110-8), and the limit asks for hold at or
# above zero. With the macros' gates lifted, hold buffers took 32.6 um2 (run r110-8) and 31.5 um2 (run r110-14)
# against 102.2 um2 with release 1.9's settings in the product's slot (run r110-1).
set hold_margin 6
set power_hold_limit 3

# power recovery
# At 909 ps the routed changes cost more than the stage's estimate allowed for: with the product's margins the
# first layout in release 1.9's own outline (run r19-5) read setup at SS 12.0 ps before routing and 8.6 ps after,
# on a multiplier, and hold at FF 3.1 ps on a write data bit into the low word's state macro, whose two hold
# buffers the stage had removed; taking every threshold step back could not restore them. The changes therefore
# keep 15 ps of setup over the floor of 10 ps, and hold buffers go only where hold keeps 3 ps over the stage's
# floor of 3 ps (runs r110-8 and r110-14 ended at 5.5 and 4.0 ps of hold in the flow).
set power_setup_margin 15
set power_remove_hold_floor 6
