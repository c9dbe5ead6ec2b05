source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_corners
read_verilog $netlist
link_design $design

# areas from the netlist
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set history_banks {}
set state_banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    switch [$master getName] \
      $history_macro { lappend history_banks $inst } \
      $state_macro { lappend state_banks $inst }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^([A-Za-z0-9]+)(_ASAP7_75t_.*)$} [$master getName] -> base suffix]
      && [dict exists $scan_map $base]} {
    set twin [$db findMaster [dict get $scan_map $base]$suffix]
    set twin_area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}
if {[llength $history_banks] != 4 || [llength $state_banks] != 2} {
  error "expected 4 $history_macro and 2 $state_macro, found [llength $history_banks] and [llength $state_banks]"
}
set history_banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $history_banks]
set state_banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $state_banks]

# core size
# a row gets an endcap at each end and a tap every two tap distances
set tap_master [$db findMaster $tap_cell]
set tap_area [expr {[ord::dbu_to_microns [$tap_master getWidth]] * $row_height}]
set planned_cells [expr {($cell_area + $scan_growth) * (1.0 + $growth_allowance)}]
set core_area [expr {($planned_cells + $macro_area) / ($target_utilization / 100.0)}]
for {set pass 0} {$pass < 3} {incr pass} {
  set height [expr {(-0.4 * $core_margin + sqrt(0.16 * $core_margin ** 2 + 4.0 * $die_aspect * $core_area)) / (2.0 * $die_aspect)}]
  set width [expr {$core_area / $height}]
  set taps [expr {($height / $row_height) * ($width / (2.0 * $tap_distance) + 2.0) * $tap_area}]
  set core_area [expr {($planned_cells + $taps + $macro_area) / ($target_utilization / 100.0)}]
}
set history_width [expr {2 * [ord::dbu_to_microns [[[lindex $history_banks 0] getMaster] getWidth]] + $history_channel}]
set state_width [ord::dbu_to_microns [[[lindex $state_banks 0] getMaster] getWidth]]
set state_height [ord::dbu_to_microns [[[lindex $state_banks 0] getMaster] getHeight]]
set bank_width [ord::dbu_to_microns [[[lindex $history_banks 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[lindex $history_banks 0] getMaster] getHeight]]

# rows come in eights so that a macro flush with the core top has its M4 pins on track
set row_block [expr {8 * $row_height}]
set core_height [expr {ceil($height / $row_block) * $row_block}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "area: cells %.1f um2, scan swap %+.1f, allowance %.0f%%, taps about %.1f, macros %.1f" \
  $cell_area $scan_growth [expr {100 * $growth_allowance}] $taps $macro_area]
puts [format "die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um, %.1f um2" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height [expr {$core_width * $core_height}]]

# history banks
# the west column is mirrored and the east one upright, so all four pin edges face the channel between them
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_height [ord::dbu_to_microns [$core dy]]
set west_column $core_left
set east_column [expr {$core_left + $bank_width + $history_channel}]
foreach inst $history_banks column [list $west_column $west_column $east_column $east_column] \
    row {1 2 1 2} orient {MY MY R0 R0} {
  place_macro -macro_name [$inst getName] -orientation $orient -exact \
    -location [list $column [expr {$core_top - $row * $bank_height - ($row - 1) * $history_row_gap}]]
}

# state macros
# the pair is centred on the die, the west one mirrored so that both pin edges face the state column
set middle [expr {$die_width / 2.0}]
set state_west [expr {round(($middle - $state_column / 2.0 - $state_width) / $site_width) * $site_width}]
set state_east [expr {$state_west + $state_width + $state_column}]
set gap_west [expr {$core_left + $history_width + $macro_halo}]
set gap [expr {$state_west - $macro_halo - $gap_west}]
if {$gap > 0 && $gap < $min_row_piece} {
  # a piece of row this narrow gets no tap, so close the channel
  set state_west [expr {$state_west - $gap}]
  set state_east [expr {$state_east - $gap}]
}
if {$state_east + $state_width > $core_left + $core_width} {
  error "state macros do not fit in a core $core_width um wide"
}
place_macro -macro_name [[lindex $state_banks 0] getName] -orientation MY -exact \
  -location [list $state_west [expr {$core_top - $state_height}]]
place_macro -macro_name [[lindex $state_banks 1] getName] -orientation R0 -exact \
  -location [list $state_east [expr {$core_top - $state_height}]]
foreach inst [concat $history_banks $state_banks] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# soft blockage between the history block and the west state macro
set history_east [ord::dbu_to_microns [[[lindex $history_banks 2] getBBox] xMax]]
set state_west_edge [ord::dbu_to_microns [[[lindex $state_banks 0] getBBox] xMin]]
set channel_low [expr {$history_east + $macro_halo}]
set channel_high [expr {$state_west_edge - $macro_halo}]
if {$channel_high - $channel_low >= $min_row_piece} {
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $channel_low] [ord::microns_to_dbu [expr {$core_top - $state_height}]] \
    [ord::microns_to_dbu $channel_high] [ord::microns_to_dbu $core_top]]
  $blockage setSoft
  puts [format "soft blockage %.3f to %.3f um" $channel_low $channel_high]
}

# rows, halos and taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_piece

# clock and reset at the lower-left corner
set hor_pitch [ord::dbu_to_microns [[[$db getTech] findLayer $pin_hor_layer] getPitchY]]
set pin_step [expr {$pin_spacing_tracks * $hor_pitch}]
# the clock takes the lowest track beside the first row, the reset the next place up
place_pin -pin_name $clock_port -layer $pin_hor_layer -location [list 0 $core_margin] -force_to_die_boundary
set clock_y [ord::dbu_to_microns [[[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox] yCenter]]
place_pin -pin_name $reset_port -layer $pin_hor_layer -force_to_die_boundary \
  -location [list 0 [expr {$clock_y + $pin_step}]]

# scan pins
# chain i takes the i-th eighth of the die from the west, its input and output on the south edge below it
set ver_pitch [ord::dbu_to_microns [[[$db getTech] findLayer $pin_ver_layer] getPitchX]]
set slice [expr {$die_width / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  place_pin -pin_name ${scan_in_port}\[$chain\] -layer $pin_ver_layer -force_to_die_boundary \
    -location [list [expr {($chain + 0.25) * $slice}] 0]
  place_pin -pin_name ${scan_out_port}\[$chain\] -layer $pin_ver_layer -force_to_die_boundary \
    -location [list [expr {($chain + 0.75) * $slice}] 0]
}
place_pin -pin_name $scan_enable -layer $pin_ver_layer -force_to_die_boundary \
  -location [list [expr {$die_width / 2.0}] 0]

# stream pins by edge
# west inputs stay below the history block, which sits flush with the west edge
set west_top [expr {$core_top - 2 * $bank_height - $history_row_gap - $macro_halo}]
set_io_pin_constraint -pin_names [get_ports $west_ports] \
  -region left:[format %.3f [expr {$clock_y + 2 * $pin_step}]]-[format %.3f $west_top]
set_io_pin_constraint -pin_names [get_ports $east_ports] -region right:*
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance $pin_spacing_tracks -min_distance_in_tracks

# utilization with taps
set tap_total 0.0
set cells_now 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cells_now [expr {$cells_now + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} { set tap_total [expr {$tap_total + $area}] }
}
set core_now [expr {$core_width * $core_height}]
puts [format "utilization now %.1f%% (cells %.1f um2 with %.1f of taps), after scan swap %.1f%%, with allowance %.1f%%" \
  [expr {100 * ($cells_now + $macro_area) / $core_now}] $cells_now $tap_total \
  [expr {100 * ($cells_now + $scan_growth + $macro_area) / $core_now}] \
  [expr {100 * (($cells_now - $tap_total + $scan_growth) * (1 + $growth_allowance) + $tap_total + $macro_area) / $core_now}]]

write_db $result_dir/1_floorplan.odb
write_def $result_dir/1_floorplan.def
