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

# macro grids
# pdngen keeps one macro's straps out of every other macro's halo, so where two banks abut the
# halo on that side is dropped, else the straps stop 5 um short and leave the pins' ends unjoined
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set reach [ord::microns_to_dbu $macro_halo]
# A configuration may end each macro grid's halo this far short of the first cell row above or below the
# macro (um). Where the halo ends just short of a row, the core straps stop inside the via of that row's outer
# rail and pdngen drops the via, so the rail is fed only from its ends.
if {![info exists macro_grid_row_clearance]} { set macro_grid_row_clearance "" }
foreach inst $macros {
  set box [$inst getBBox]
  set halo {}
  foreach side {left bottom right top} {
    set width $macro_halo
    foreach other $macros {
      if {$other eq $inst} { continue }
      set near [$other getBBox]
      set beside_x [expr {[$near yMax] > [$box yMin] && [$near yMin] < [$box yMax]}]
      set beside_y [expr {[$near xMax] > [$box xMin] && [$near xMin] < [$box xMax]}]
      switch $side {
        left   { set gap [expr {$beside_x ? [$box xMin] - [$near xMax] : -1}] }
        right  { set gap [expr {$beside_x ? [$near xMin] - [$box xMax] : -1}] }
        bottom { set gap [expr {$beside_y ? [$box yMin] - [$near yMax] : -1}] }
        top    { set gap [expr {$beside_y ? [$near yMin] - [$box yMax] : -1}] }
      }
      if {$gap >= 0 && $gap < $reach} { set width 0.0 }
    }

    # rows across the straps' ends
    if {$macro_grid_row_clearance ne "" && $width > 0 && $side in {bottom top}} {
      set first ""
      foreach row [$block getRows] {
        set edge [$row getBBox]
        if {[$edge xMax] <= [$box xMin] || [$edge xMin] >= [$box xMax]} { continue }
        if {$side eq "top" && [$edge yMin] >= [$box yMax]} {
          set distance [expr {[$edge yMin] - [$box yMax]}]
        } elseif {$side eq "bottom" && [$edge yMax] <= [$box yMin]} {
          set distance [expr {[$box yMin] - [$edge yMax]}]
        } else {
          continue
        }
        if {$first eq "" || $distance < $first} { set first $distance }
      }
      if {$first ne ""} {
        set width [expr {min($width, max(0.0, [ord::dbu_to_microns $first] - $macro_grid_row_clearance))}]
      }
    }
    lappend halo $width
  }

  # straps over the supply pins, which are M4 bars across the macro
  # pdngen measures the offset to the first strap's centre line
  set pin_left 1e12
  set pin_right -1e12
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} { continue }
    set pin_left [expr {min($pin_left, [[$iterm getBBox] xMin])}]
    set pin_right [expr {max($pin_right, [[$iterm getBBox] xMax])}]
  }
  set pin_width [ord::dbu_to_microns [expr {$pin_right - $pin_left}]]
  set pair [expr {2 * $sram_m5_width + $sram_m5_spacing}]
  set straps [expr {int(floor(($pin_width - $pair) / $sram_m5_pitch)) + 1}]
  set offset [expr {[ord::dbu_to_microns [expr {$pin_left - [$box xMin]}]] + $sram_m5_width / 2.0 \
    + ($pin_width - $pair - ($straps - 1) * $sram_m5_pitch) / 2.0}]

  set grid sram_[lsearch $macros $inst]
  regsub -all {[][\\.*+?(){}^$|]} [$inst getName] {\\&} name_pattern
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [list ^$name_pattern\$] -halo $halo
  add_pdn_stripe -grid $grid -layer M5 -width $sram_m5_width -spacing $sram_m5_spacing -pitch $sram_m5_pitch -offset $offset
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}

pdngen

# every bar of a macro supply pin must carry a via to the straps above
foreach net_name {VDD VSS} {
  set cuts {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} { continue }
      set via [$wire getBlockVia]
      if {$via eq "NULL"} { set via [$wire getTechVia] }
      if {[[$via getBottomLayer] getName] eq "M4"} { lappend cuts [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] }
    }
  }
  foreach inst $macros {
    set transform [$inst getTransform]
    set unjoined 0
    set bars 0
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M4"} { continue }
        set bar [odb::Rect]
        $bar init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $bar
        incr bars
        set joined 0
        foreach cut $cuts {
          lassign $cut x0 y0 x1 y1
          if {$x0 < [$bar xMax] && $x1 > [$bar xMin] && $y0 < [$bar yMax] && $y1 > [$bar yMin]} { set joined 1; break }
        }
        if {!$joined} { incr unjoined }
      }
    }
    if {$unjoined > 0} { error "$unjoined of $bars M4 bars of [$inst getName]/$net_name have no via to the grid" }
  }
}

# every rail must have a via up to the straps at least every two strap pitches
# At two pitches the largest clock buffer in a row (14 uA) still drops about 1 mV on the rail itself.
set stretch_limit [ord::microns_to_dbu [expr {2 * $m5_pitch}]]
foreach net_name {VDD VSS} {
  set rails {}
  set cuts {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL"} { set via [$wire getTechVia] }
        if {[[$via getBottomLayer] getName] eq "M2"} {
          dict lappend cuts [expr {([$wire yMin] + [$wire yMax]) / 2}] [expr {([$wire xMin] + [$wire xMax]) / 2}]
        }
      } elseif {[[$wire getTechLayer] getName] eq "M2"} {
        lappend rails [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  set unjoined {}
  foreach rail $rails {
    lassign $rail x0 y0 x1 y1
    set points [list $x0 $x1]
    dict for {y xs} $cuts {
      if {$y < $y0 || $y > $y1} { continue }
      foreach x $xs {
        if {$x >= $x0 && $x <= $x1} { lappend points $x }
      }
    }
    set points [lsort -integer $points]
    for {set i 1} {$i < [llength $points]} {incr i} {
      set from [lindex $points [expr {$i - 1}]]
      set to [lindex $points $i]
      if {$to - $from > $stretch_limit} {
        lappend unjoined [format "%s rail at y %.3f from x %.3f to %.3f" $net_name \
          [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]] [ord::dbu_to_microns $from] [ord::dbu_to_microns $to]]
      }
    }
  }
  if {[llength $unjoined]} { error "[llength $unjoined] stretches of rail without a via up: [join $unjoined {; }]" }
}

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
# a cell that does not fit at a row's end moves to the next row, so 1% is kept back for those breaks
set stretch [expr {0.99 * $row_length / $movable_width}]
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

# feed points and their drop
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
# each point sits at the centre of its tile, on the nearest M9 strap of its net over an M8 strap of the same net
proc feed_points {net_name pitch} {
  set net [$::block findNet $net_name]
  set columns [strap_centres $net M9 x]
  set rows [strap_centres $net M8 y]
  if {$pitch <= 0} {
    set points {}
    foreach x $columns {
      foreach y $rows { lappend points [list $x $y] }
    }
    return $points
  }
  set count_x [expr {int(ceil($::core_width / $pitch))}]
  set count_y [expr {int(ceil($::core_height / $pitch))}]
  set points {}
  for {set i 0} {$i < $count_x} {incr i} {
    for {set j 0} {$j < $count_y} {incr j} {
      set x [nearest $columns [expr {$::core_x + ($i + 0.5) * $::core_width / $count_x}]]
      set y [nearest $rows [expr {$::core_y + ($j + 0.5) * $::core_height / $count_y}]]
      lappend points [list $x $y]
    }
  }
  return [lsort -real -index 0 [lsort -real -index 1 [lsort -unique $points]]]
}
proc analyze_feeds {net_name points tag} {
  set level [expr {$net_name eq "VDD" ? $::supply : 0.0}]
  set feed_file $::result_dir/feeds_$net_name.csv
  set stream [open $feed_file w]
  foreach point $points {
    puts $stream [format "%.3f,%.3f,%.1f,%.3f" {*}$point $::feed_size $level]
  }
  close $stream

  set voltage_file $::report_dir/ir_${tag}_$net_name.csv
  analyze_power_grid -net $net_name -corner $::power_corner -vsrc $feed_file -voltage_file $voltage_file
  set stream [open $voltage_file]
  gets $stream
  set drop 0.0
  while {[gets $stream line] >= 0} {
    set drop [expr {max($drop, abs([lindex [split $line ,] end] - $level))}]
  }
  close $stream
  puts [format "%s, %s: %d feed points on M9, worst static drop %.2f mV (%.2f%%)" \
    $tag $net_name [llength $points] [expr {1e3 * $drop}] [expr {100.0 * $drop / $::supply}]]
  return [expr {100.0 * $drop / $::supply}]
}

# drop of the grid under the mesh
# fed at every crossing of its own M9 and M8 straps, a net shows the drop of M1 to M8 and their vias
set lower_grid_pct 0.0
foreach net_name {VDD VSS} {
  set lower_grid_pct [expr {max($lower_grid_pct, [analyze_feeds $net_name [feed_points $net_name 0] under_mesh])}]
}

# feed points given by a file
# A configuration that takes another's slot lands on that one's feed points: the stage reads them from the
# file, derives no pitch, and holds the drop there to the requirement's limit.
proc read_feed_file {file_name} {
  if {![file exists $file_name]} { error "feed point file $file_name is missing" }
  set stream [open $file_name]
  set feeds {}
  set net_name ""
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#" || $line eq {[power]}} { continue }
    if {[regexp {^sources\.(\w+)\s*=\s*\[$} $line -> net_name]} {
      dict set feeds $net_name {}
    } elseif {$net_name ne "" && [regexp {^\[\s*"M9"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\],?$} $line -> x y]} {
      dict lappend feeds $net_name [list $x $y]
    } elseif {$net_name ne "" && $line eq "\]"} {
      set net_name ""
    } else {
      close $stream
      error "unread line in $file_name: $line"
    }
  }
  close $stream
  if {$net_name ne ""} { error "$file_name ends inside the list of $net_name" }
  foreach net_name {VDD VSS} {
    if {![dict exists $feeds $net_name] || ![llength [dict get $feeds $net_name]]} {
      error "$file_name gives no feed points for $net_name"
    }
  }
  return $feeds
}
proc point_pitch {points} {
  set columns [lsort -real -unique [lmap point $points { lindex $point 0 }]]
  set pitch 0.0
  for {set i 1} {$i < [llength $columns]} {incr i} {
    set step [expr {[lindex $columns $i] - [lindex $columns [expr {$i - 1}]]}]
    if {$pitch == 0.0 || $step < $pitch} { set pitch $step }
  }
  return $pitch
}

if {$feed_points_file ne ""} {
  if {![info exists workload_power_mw]} { error "feed_points_file is set without workload_power_mw" }
  set feeds [read_feed_file $feed_points_file]
  set drop_pct 0.0
  foreach net_name {VDD VSS} {
    set drop_pct [expr {max($drop_pct, [analyze_feeds $net_name [dict get $feeds $net_name] floorplan])}]
  }
  set feed_pitch [point_pitch [dict get $feeds VDD]]
  puts [format "feed points of %s (%d and %d, columns at least %.1f um apart): static drop at the floorplan %.2f%% against the limit of %.1f%% (cells spread evenly, estimate)" \
    $feed_points_file [llength [dict get $feeds VDD]] [llength [dict get $feeds VSS]] $feed_pitch $drop_pct $ir_limit_pct]
  puts [format "the stage's own aim of %.1f%% is not applied to given points: it allows for an estimate at activity %.2f with free-running SRAM clocks, %.1f mW here, against %.1f mW on the workload by sign-off" \
    $ir_floorplan_pct $activity [expr {1e3 * $total_power}] $workload_power_mw]
  if {$drop_pct > $ir_limit_pct} {
    error [format "static drop %.2f%% at the feed points of %s is over the limit of %.1f%%" \
      $drop_pct $feed_points_file $ir_limit_pct]
  }
} else {
  # feed pitch from the drop limit
  # each point feeds a disc of the mesh of equal area, so the drop at its rim is
  # (I R / 2 pi) (ln(r / r0) - 1/2) with I the point's current and R the mesh's sheet resistance per net
  set m8_sheet [expr {1e3 * $m8_resistance * 0.040}]
  set m9_sheet [expr {1e3 * $m9_resistance * 0.040}]
  set mesh_sheet [expr {sqrt($m8_sheet * $m9_sheet) * $mesh_pitch / $mesh_width}]
  set mesh_budget [expr {($ir_floorplan_pct - $lower_grid_pct) / 100.0 * $supply}]
  if {$mesh_budget <= 0} {
    error [format "the grid under the mesh drops %.2f%% fed at every strap crossing, over the floorplan target of %.1f%%" \
      $lower_grid_pct $ir_floorplan_pct]
  }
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
  puts [format "feed pitch: %.2f%% under the mesh, mesh %.2f ohm/sq a net, budget %.1f mV, limit %.1f um, taken %.1f um (%.2f mV on the mesh)" \
    $lower_grid_pct $mesh_sheet [expr {1e3 * $mesh_budget}] $low $feed_pitch [expr {1e3 * [mesh_drop $feed_pitch]}]]

  # check at that pitch
  # the pitch is not stepped down on a miss, since a miss means the grid under the mesh needs work
  set drop_pct 0.0
  foreach net_name {VDD VSS} {
    set points [feed_points $net_name $feed_pitch]
    dict set feeds $net_name $points
    set drop_pct [expr {max($drop_pct, [analyze_feeds $net_name $points floorplan])}]
  }
  puts [format "feed pitch %.1f um: static drop at the floorplan %.2f%% against a target of %.1f%% and a limit of %.1f%% (cells spread evenly, estimate)" \
    $feed_pitch $drop_pct $ir_floorplan_pct $ir_limit_pct]
  if {$drop_pct > $ir_floorplan_pct} {
    error [format "static drop %.2f%% at a feed pitch of %.1f um is over the floorplan target of %.1f%%" \
      $drop_pct $feed_pitch $ir_floorplan_pct]
  }
}

# feed points for sign-off
# every point must lie on an M9 wire of its net, because the analysis quietly moves a point that
# misses to the nearest node of the net
foreach net_name {VDD VSS} {
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  foreach point [dict get $feeds $net_name] {
    set x [ord::microns_to_dbu [lindex $point 0]]
    set y [ord::microns_to_dbu [lindex $point 1]]
    set found 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set found 1; break }
    }
    if {!$found} { error "feed point $point of $net_name lies on no M9 wire of its net" }
  }
}
if {$feed_points_file ne ""} {
  file copy -force $feed_points_file $result_dir/feeds.toml
} else {
  set stream [open $result_dir/feeds.toml w]
  puts $stream "# generated by flow/pdn.tcl: landing points of the modem grid on the M9 straps, [format %.1f $feed_pitch] um apart"
  puts $stream "\[power\]"
  foreach net_name {VDD VSS} {
    set entries {}
    foreach point [dict get $feeds $net_name] {
      lappend entries [format {["M9", %.3f, %.3f]} {*}$point]
    }
    puts $stream "sources.$net_name = \[\n  [join $entries ",\n  "],\n\]"
  }
  close $stream
}
set stream [open $result_dir/feed_pitch.txt w]
puts $stream $feed_pitch
close $stream
