source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/timing.tcl

read_corners
read_db $result_dir/7_final.odb
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]

proc worst_slack {side scene} {
  expr {1e12 * [sta::worst_slack_scene $scene $side]}
}

# state of cells and connections, to find what a round changed
proc layout_state {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

read_parasitics $eco_spef
report_slack_figures $report_dir/8_eco_slack_before.txt
file delete $report_dir/8_eco_drc.rpt

set changed 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set setup [worst_slack max [sta::find_scene $timing_corner]]
  set hold [tcl::mathfunc::min {*}[lmap scene [sta::scenes] { worst_slack min $scene }]]
  puts [format "eco round %d: setup %.1f ps at %s, hold %.1f ps" $round $setup $timing_corner $hold]
  if {$setup >= 0 && $hold >= 0} { break }
  lassign [layout_state $block] cells_before nets_before
  set changed 1

  # repair
  remove_fillers
  global_route -start_incremental
  if {$setup < 0} {
    repair_timing -setup
  }
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells

  # legalize new and resized cells around the others
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} { continue }
    if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # reroute the nets whose pins changed or moved
  lassign [layout_state $block] cells_after nets_after
  set touched {}
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { dict set touched $name 1 }
  }
  dict for {name state} $cells_after {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} { continue }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco round $round: [dict size $touched] nets to reroute"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc $report_dir/8_eco_drc.rpt -verbose 1

  # fill
  filler_placement $fill_cells
  global_connect
  check_placement

  write_db $result_dir/8_eco.odb
  write_def $result_dir/8_eco.def
  extract_layout 8_eco
  read_parasitics $result_dir/8_eco.spef
}

if {!$changed} {
  detailed_route -check_only -output_drc $report_dir/8_eco_drc.rpt
  write_db $result_dir/8_eco.odb
  write_def $result_dir/8_eco.def
  # a copy keeps the source's date, which would leave the stage out of date for make
  file copy -force $result_dir/7_final.spef $result_dir/8_eco.spef
  file mtime $result_dir/8_eco.spef [clock seconds]
}

# netlist for the record, without fill and taps
set left_out {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend left_out [$master getName] }
  }
}
write_verilog -remove_cells $left_out $result_dir/8_eco.v
report_slack_figures $report_dir/8_eco_slack.txt
report_clock_figures $report_dir/8_eco_clock.txt
set file [open $report_dir/8_eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "eco: $violations router violations"
