# csi_predictor_ram32: the state memories are built from 256x32 slices, eight a word, so one macro kind
# serves the block
set state_macro fakeram7_256x32
set state_banks_expected 16
set macro_lefs [list $platform_dir/lef/$history_macro.lef]
set macro_libs [list $lib_dir/$history_macro.lib]
set macro_extra_mw [dict create $history_macro 1.5]

# floorplan
# the outline and the slices' places are the derivative's own (make outline VARIANT=ram32)
set outline_file [file dirname [info script]]/outline_ram32.tcl
# Two facing slices share a pin channel of 6.22 um. Each end of it takes at most 77 nets, which need about 4 um of
# the vertical layers at a third of their tracks, so the halo is half the channel. With the product's 5 um halo and
# 10 um channels the placement needed a density of 0.57, over its target of 0.55.
set macro_halo 3.0

# power grid
# The south slices' halo ends 66 nm below the first cell row above them, so the core M5 straps stopped inside the
# vias of that row's VDD rail, which was fed only from x 35.1 and 137.7 um. Its 33 uA (clock buffers mostly) dropped
# 9 mV along the M1 and M2 rail at 28 ohm/um. The grid halos end one row short of the rows, so the straps reach
# that rail every 5.4 um like any other.
set macro_grid_row_clearance $row_height

# power recovery
# Weighed on release 1.5's review, on the derivative's layout after the ECO stage: slew buffers in the removal
# list took 10 more buffers (2.7 um2 less; the rest would add slew violations or miss the guards), and a
# transition limit of 100 ps on threshold steps kept fast the weak drivers of long nets, such as an INVx1 with
# 16 loads that slack alone had moved to LVT (setup +0.2 ps, leakage at SS 2% less, 3.5 um2 more). Together:
# setup +10.3 ps against +10.1 at SS, hold alike, 3.0 um2 more and 2% less leakage.
set removable_buffers {hold* rebuffer* load_slew*}
set power_vt_slew_limit 100

# timing
# Sign-off timed out_ready 3.7 ps worse at SS than the flow (+9.2 against +12.0 ps on a layout before this
# setting), and 2.4 ps worse on release 1.6's, since its reference register for the port budgets arrives later
# than the flow's; the flow times the ports' setup 5 ps tighter, so the recovery stage leaves them that much more.
set port_budget_margin 5

# the high word's slices are flipped about the x axis so that their read pins face the logic above them
set macro_orientations {R0 MY MX R180}
