source [file dirname [info script]]/settings.tcl

read_corners
read_db $result_dir/3_pdn.odb
read_sdc $func_sdc

# wires and layers
# the platform's clock wire value is three times that of M5, on which the tree is built
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_dont_use $dont_use_cells

# global placement
# Clock gates are spread by a few sites: at 1.0 GHz five of them stood side by side in the MAC array with
# the wide AO and OA cells they enable, and global routing there ran one track over on M2 and M4.
set_placement_padding -masters [get_lib_cells ICG*] -left $clock_gate_padding -right $clock_gate_padding
global_placement -timing_driven -density $place_density -random_seed $place_seed \
  -keep_resize_below_overflow $place_keep_repair
write_db $result_dir/4_1_global.odb

# scan chains, then the spare cells, which stay off them
source [file dirname [info script]]/scan_stitch.tcl
source [file dirname [info script]]/spares.tcl

# repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# scan enable tree
set enable_buffers 0
set enable_fanout 0
set enable_depth 0
set level [list [[$block findBTerm $scan_enable] getNet]]
while {[llength $level] > 0} {
  incr enable_depth
  set next {}
  foreach net $level {
    set enable_fanout [expr {max($enable_fanout, [llength [$net getITerms]])}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} { continue }
      incr enable_buffers
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend next [$pin getNet] }
      }
    }
  }
  set level $next
}

estimate_parasitics -placement
set stream [open $report_dir/place.rpt w]
puts $stream [format "core area        %.1f um2" $core_area]
puts $stream [format "cells            %d, %.1f um2" $cell_count $cell_area]
puts $stream [format "taps             %.1f um2" $tap_area]
puts $stream [format "macros           %.1f um2" $macro_area]
puts $stream [format "utilization      %.2f%% (target %.1f%% on the routed layout)" $utilization $target_utilization]
puts $stream [format "scan_en tree     %d buffers, %d levels, largest fanout %d" $enable_buffers $enable_depth $enable_fanout]
close $stream
# setup is worst at the slow corner, which the path report names
report_worst_slack -max -digits 1 >> $report_dir/place.rpt
report_tns -max -digits 1 >> $report_dir/place.rpt
puts [read [open $report_dir/place.rpt]]
report_checks -path_delay max -corner $timing_corner -group_path_count 5 > $report_dir/place_setup.rpt
report_checks -path_delay min -corner ff > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
report_design_area

# every supply pin, taps and buffers included, must be on a supply net, and each net in one piece
global_connect
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $floating]} { error "[llength $floating] supply pins on no net, such as [lindex $floating 0]" }
foreach net_name {VDD VSS} {
  if {![check_power_grid -net $net_name]} { error "supply net $net_name is not in one piece" }
}

write_db $result_dir/4_place.odb
write_def $result_dir/4_place.def

# congestion estimate
global_route -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt -verbose
