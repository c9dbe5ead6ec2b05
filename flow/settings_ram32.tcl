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
