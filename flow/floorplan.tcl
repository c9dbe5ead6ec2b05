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
    if {[$master getName] eq $history_macro && [string match u_history.* [$inst getName]]} {
      lappend history_banks $inst
    } elseif {[$master getName] eq $state_macro && [string match u_state.* [$inst getName]]} {
      lappend state_banks $inst
    }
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
if {[llength $history_banks] != $history_banks_expected || [llength $state_banks] != $state_banks_expected} {
  error "expected $history_banks_expected $history_macro and $state_banks_expected $state_macro,\
    found [llength $history_banks] and [llength $state_banks]"
}
set history_banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $history_banks]
set state_banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $state_banks]

# outline, macros and pins as committed (release 1.0's made smaller for release 1.5)
source $outline_file
lassign $outline_die die_left die_bottom die_width die_height
lassign $outline_core core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
initialize_floorplan -site $site -die_area $outline_die -core_area $outline_core
source $platform_dir/openRoad/make_tracks.tcl

puts [format "area: cells %.1f um2, scan swap %+.1f, allowance %.0f%%, macros %.1f" \
  $cell_area $scan_growth [expr {100 * $growth_allowance}] $macro_area]
puts [format "die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um, %.1f um2" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height [expr {$core_width * $core_height}]]

foreach entry $outline_macros {
  lassign $entry name master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "macro $name of $master is not in the netlist"
  }
  place_macro -macro_name $name -orientation $orient -exact -location [list $x $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != [ord::microns_to_dbu $x] || [$box yMin] != [ord::microns_to_dbu $y]} {
    error "macro $name placed at [$box xMin] [$box yMin], not at $x $y"
  }
  puts [format "macro %s %s at %.3f %.3f to %.3f %.3f" $name [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
set state_height [ord::dbu_to_microns [[[lindex $state_banks 0] getMaster] getHeight]]

# soft blockage between the history block and the west state macro
set history_east [ord::dbu_to_microns [[[lindex $history_banks 2] getBBox] xMax]]
set state_west_edge [ord::dbu_to_microns [[[lindex $state_banks 0] getBBox] xMin]]
set channel_low [expr {$history_east + $macro_halo}]
set channel_high [expr {$state_west_edge - $macro_halo}]
if {$history_channel_blockage && $channel_high - $channel_low >= $min_row_piece} {
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $channel_low] [ord::microns_to_dbu [expr {$core_top - $state_height}]] \
    [ord::microns_to_dbu $channel_high] [ord::microns_to_dbu $core_top]]
  $blockage setSoft
  puts [format "soft blockage %.3f to %.3f um" $channel_low $channel_high]
}

# rows, halos and taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_piece

# pins
foreach entry $outline_pins {
  lassign $entry name layer x y width height status
  if {[$block findBTerm $name] eq "NULL"} { error "port $name is not in the netlist" }
  set options {}
  if {$status eq "PLACED"} { lappend options -placed_status }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] {*}$options
}
if {[llength [$block getBTerms]] != [llength $outline_pins]} {
  error "the netlist has [llength [$block getBTerms]] ports and the outline [llength $outline_pins]"
}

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
