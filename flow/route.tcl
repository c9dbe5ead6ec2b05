source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/timing.tcl

read_corners
read_db $result_dir/5_cts.odb
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

# global route
# Trunk nets (those that reach no register or macro clock pin) stay on M5 to M7. M8 and M9 carry power only.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_trunk_range
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment
set congestion_report $report_dir/6_route_congestion.rpt
file delete $congestion_report
# a given number of rounds also keeps the router from ending early on a near miss
global_route -congestion_report_file $congestion_report -congestion_iterations $congestion_rounds -verbose

# overflow
# The router writes each gcell edge over its adjusted capacity to the report, and no report when there is
# none. It carries on past such edges where tracks are left, so the count is taken from the report.
proc check_overflow {file_name} {
  set count 0
  if {[file exists $file_name]} {
    set file [open $file_name]
    set count [regexp -all -line {^violation type: .*congestion} [read $file]]
    close $file
  }
  puts "global route overflow: $count gcell edges"
  if {$count > 0} { error "global route left $count gcell edges over capacity, see $file_name" }
  return $count
}
set overflow [check_overflow $congestion_report]

# repair on global routes
estimate_parasitics -global_routing
repick_ports
report_clock_figures $report_dir/6_route_clock_global.txt
global_route -start_incremental
repair_design
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
set overflow [check_overflow $congestion_report]
check_placement
estimate_parasitics -global_routing
repick_ports
report_slack_figures $report_dir/6_route_slack_global.txt

# antennas
set antenna_report $report_dir/6_route_antenna_global.txt
set antennas [check_antennas -report_file $antenna_report]
puts "antenna violations on the global routes: $antennas"
if {$antennas > 0} {
  set diode ""
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE_ANTENNACELL"} { set diode [$master getName] }
    }
  }
  # the kit has no diode cell, so bridges to upper layers are the only cure
  if {$diode eq ""} {
    repair_antennas -ratio_margin $antenna_margin -jumper_only
  } else {
    repair_antennas $diode -ratio_margin $antenna_margin
  }
  global_connect
}

# detailed route
set drc_report $report_dir/6_route_drc.rpt
file delete $drc_report
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $drc_report -or_seed $route_seed -verbose 1
if {![file exists $drc_report]} {
  error "detailed route wrote no violation report"
}
set file [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
set antennas [check_antennas -report_file $report_dir/6_route_antenna.txt]

set summary [open $report_dir/6_route_summary.txt w]
puts $summary "global route overflow: $overflow"
puts $summary "detailed route violations: $violations"
puts $summary "antenna violations: $antennas"
close $summary
puts "detailed route: $violations violations, $antennas antenna violations"

write_db $result_dir/6_route.odb
write_def $result_dir/6_route.def
