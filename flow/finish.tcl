source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/timing.tcl

read_corners
read_db $result_dir/6_route.odb
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# fill
filler_placement $fill_cells
global_connect
check_placement

# final database
write_db $result_dir/7_final.odb
write_def $result_dir/7_final.def

# netlist for the record, without fill and taps
set left_out {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend left_out [$master getName] }
  }
}
write_verilog -remove_cells $left_out $result_dir/7_final.v

# utilization
# standard cells with taps, fill aside, and macros over the core
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} { continue }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# checks on the routed layout
detailed_route -check_only -output_drc $report_dir/7_final_drc.rpt
set file [open $report_dir/7_final_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
set antennas [check_antennas -report_file $report_dir/7_final_antenna.txt]

# parasitics
extract_layout 7_final
read_spef $result_dir/7_final.spef
repick_ports

# timing at every corner
report_slack_figures $report_dir/7_final_slack.txt
set clock_misses [report_clock_figures $report_dir/7_final_clock.txt]
report_checks -path_delay max -scenes $timing_corner -group_path_count 10 -fields {slew capacitance fanout} \
  > $report_dir/7_final_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -fields {slew capacitance fanout} \
  > $report_dir/7_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_final_electrical.txt
report_clock_skew > $report_dir/7_final_skew.txt
report_power -scene $power_corner > $report_dir/7_final_power.txt

set summary [open $report_dir/7_final_summary.txt w]
puts $summary [format "cells %d, cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area $core_area $utilization]
puts $summary "router violations: $violations"
puts $summary "antenna violations: $antennas"
puts $summary "clock figures over their limits: $clock_misses"
close $summary
puts [format "final: utilization %.1f%%, %d router violations, %d antenna violations, %d clock figures over their limits" \
  $utilization $violations $antennas $clock_misses]
