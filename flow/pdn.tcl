source [file dirname [info script]]/settings.tcl

read_corners
read_db $result_dir/2_scan.odb
read_sdc $func_sdc

set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M8 and M9 carry power only, and the M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# macro grid
# the SRAMs' supply stripes run on M4, so M5 straps over each macro pick them up and meet the M6 straps above
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $history_macro $state_macro] \
  -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing $m5_spacing -pitch $sram_m5_pitch -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

write_db $result_dir/3_pdn.odb
write_def $result_dir/3_pdn.def

# layer resistance
# the platform leaves M8 and M9 without resistance, which stops the drop analysis
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# power for the grid
set_power_activity -global -activity $activity
set power_corner_handle [sta::find_corner $power_corner]
set supply [dict get $corner_volts $power_corner]
set total_power [lindex [sta::design_power $power_corner_handle] 3]
set macro_power 0.0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $macro_extra_mw $master_name]} { continue }
  set own [lindex [sta::instance_power [sta::find_instance [$inst getName]] $power_corner_handle] 3]
  set macro_power [expr {$macro_power + $own + 1e-3 * [dict get $macro_extra_mw $master_name]}]
  set_pdnsim_inst_power -inst [$inst getName] -corner $power_corner \
    -power [expr {$own + 1e-3 * [dict get $macro_extra_mw $master_name]}]
  set total_power [expr {$total_power + 1e-3 * [dict get $macro_extra_mw $master_name]}]
}
# an ideal gated clock puts the switching of its whole net on the gate, which the tree will spread,
# so each clock gate is given its internal and leakage power only
foreach inst [get_cells -filter "ref_name =~ ICG*"] {
  set parts [sta::instance_power $inst $power_corner_handle]
  set_pdnsim_inst_power -inst [get_full_name $inst] -corner $power_corner \
    -power [expr {[lindex $parts 0] + [lindex $parts 2]}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set current [expr {$total_power / $supply}]
set density [expr {$current / $core_area}]
puts [format "grid power: %.1f mW at %s (%.1f mW of it in the macros), %.1f mA, %.2f uA/um2" \
  [expr {1e3 * $total_power}] $power_corner [expr {1e3 * $macro_power}] [expr {1e3 * $current}] [expr {1e6 * $density}]]

# feed pitch from the drop limit
# each point feeds a disc of the mesh of equal area, so the drop at its rim is
# (I R / 2 pi) (ln(r / r0) - 1/2) with I the point's current and R the mesh's sheet resistance per net
set m8_sheet [expr {1e3 * $m8_resistance * 0.040}]
set m9_sheet [expr {1e3 * $m9_resistance * 0.040}]
set mesh_sheet [expr {sqrt($m8_sheet * $m9_sheet) * $mesh_pitch / $mesh_width}]
set mesh_budget [expr {($ir_limit_pct - $lower_grid_pct) / 100.0 * $supply}]
set contact [expr {$mesh_pitch / 4.0}]
proc mesh_drop {pitch} {
  set radius [expr {$pitch / sqrt(acos(-1))}]
  set point_current [expr {$::density * $pitch * $pitch}]
  return [expr {$point_current * $::mesh_sheet / (2 * acos(-1)) * (log($radius / $::contact) - 0.5)}]
}
set low $mesh_pitch
set high 2000.0
while {$high - $low > 0.1} {
  set trial [expr {($low + $high) / 2.0}]
  if {[mesh_drop $trial] > $mesh_budget} { set high $trial } else { set low $trial }
}
set feed_straps [expr {max(1, int(floor($low / $mesh_pitch)))}]
set feed_pitch [expr {$feed_straps * $mesh_pitch}]
puts [format "feed pitch: mesh %.2f ohm/sq a net, budget %.1f mV, limit %.1f um, taken %.1f um (%.2f mV on the mesh)" \
  $mesh_sheet [expr {1e3 * $mesh_budget}] $low $feed_pitch [expr {1e3 * [mesh_drop $feed_pitch]}]]

# even spread of the cells for the analysis
# the cells are not placed yet, so they are set out in row order at the density that the rows allow
set movable {}
set movable_width 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} { continue }
  lappend movable $inst
  incr movable_width [[$inst getMaster] getWidth]
}
set row_length 0
foreach row [$block getRows] { incr row_length [[$row getBBox] dx] }
set stretch [expr {double($row_length) / $movable_width}]
set index 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x [$box xMin]
  while {$index < [llength $movable]} {
    set inst [lindex $movable $index]
    set width [[$inst getMaster] getWidth]
    if {$x + $width > [$box xMax]} { break }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
    set x [expr {$x + int($width * $stretch)}]
    incr index
  }
}

# drop at the feed points
proc strap_centres {net layer direction} {
  set centres {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} { continue }
      if {$direction eq "x"} {
        lappend centres [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      } else {
        lappend centres [ord::dbu_to_microns [expr {([$wire yMin] + [$wire yMax]) / 2}]]
      }
    }
  }
  return [lsort -real -unique $centres]
}
proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} { set best $value }
  }
  return $best
}
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
proc analyze_feeds {pitch} {
  set worst 0.0
  foreach net_name {VDD VSS} phase {0.25 0.75} {
    set net [$::block findNet $net_name]
    set columns [strap_centres $net M9 x]
    set rows [strap_centres $net M8 y]
    set count_x [expr {int(ceil($::core_width / $pitch))}]
    set count_y [expr {int(ceil($::core_height / $pitch))}]
    set step_x [expr {$::core_width / $count_x}]
    set step_y [expr {$::core_height / $count_y}]
    set level [expr {$net_name eq "VDD" ? $::supply : 0.0}]
    set feed_file $::result_dir/feeds_$net_name.csv
    set stream [open $feed_file w]
    for {set i 0} {$i < $count_x} {incr i} {
      for {set j 0} {$j < $count_y} {incr j} {
        set x [nearest $columns [expr {$::core_x + ($i + $phase) * $step_x}]]
        set y [nearest $rows [expr {$::core_y + ($j + $phase) * $step_y}]]
        puts $stream [format "%.3f,%.3f,%.1f,%.3f" $x $y $::feed_size $level]
      }
    }
    close $stream

    set voltage_file $::report_dir/ir_floorplan_$net_name.csv
    analyze_power_grid -net $net_name -corner $::power_corner -vsrc $feed_file -voltage_file $voltage_file
    set stream [open $voltage_file]
    gets $stream
    set drop 0.0
    while {[gets $stream line] >= 0} {
      set drop [expr {max($drop, abs([lindex [split $line ,] end] - $level))}]
    }
    close $stream
    set drop_pct [expr {100.0 * $drop / $::supply}]
    puts [format "%s: %d feed points on M9, %.1f by %.1f um apart, worst static drop %.2f mV (%.2f%%)" \
      $net_name [expr {$count_x * $count_y}] $step_x $step_y [expr {1e3 * $drop}] $drop_pct]
    set worst [expr {max($worst, $drop_pct)}]
  }
  return $worst
}

# the pitch comes down a strap pitch at a time until the drop meets the floorplan target
set drop_pct [analyze_feeds $feed_pitch]
while {$drop_pct > $ir_floorplan_pct && $feed_straps > 1} {
  incr feed_straps -1
  set feed_pitch [expr {$feed_straps * $mesh_pitch}]
  set drop_pct [analyze_feeds $feed_pitch]
}
puts [format "feed pitch %.1f um: static drop at the floorplan %.2f%% against a target of %.1f%% and a limit of %.1f%% (cells spread evenly, estimate)" \
  $feed_pitch $drop_pct $ir_floorplan_pct $ir_limit_pct]
set stream [open $result_dir/feed_pitch.txt w]
puts $stream $feed_pitch
close $stream
