set check_name "POWER CHECK"
set corner tt
source [file join [file dirname [info script]] read_design.tcl]

# inputs
if {![info exists ::env(POWER_LIMIT_MW)] || ![string is double -strict $::env(POWER_LIMIT_MW)]} {
  check_fail "POWER_LIMIT_MW gives no limit in mW"
}
set limit_mw $::env(POWER_LIMIT_MW)
if {![info exists ::env(ACTIVITY)]} { check_fail "ACTIVITY names no activity file" }
set activity_file $::env(ACTIVITY)
if {![file exists $activity_file]} { check_fail "missing $activity_file" }
if {!$extracted} { check_fail "no extracted parasitics: $parasitics" }

# workload activity
# The file lists each pin's transition density and duty, and annotates the design itself. The pins are
# annotated here once more from its list, so that the coverage counts only what this script has set.
namespace eval ::so {}
source $activity_file
if {![array exists ::so::activity]} { check_fail "$activity_file sets no pin activity" }
set pins 0
set annotated 0
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity \
    [get_ports *] sta::set_power_input_port_activity] {
  foreach object $objects {
    incr pins
    set name [string map {\\ {} / .} [get_full_name $object]]
    if {![info exists ::so::activity($name)]} { continue }
    $setter $object {*}$::so::activity($name)
    incr annotated
  }
}
set coverage [expr {100.0 * $annotated / max(1, $pins)}]
puts [format "activity: %d of %d pins annotated (%.1f%%) from %s" $annotated $pins $coverage $activity_file]
if {$coverage < 95.0} { check_fail [format "activity covers %.1f%% of the pins, under 95%%" $coverage] }

# the workload must run the clock at the constrained period
set clock [get_clocks -quiet $clock_port]
if {[llength $clock] != 1} { check_fail "no single clock on $clock_port" }
set period [sta::time_ui_sta [get_property $clock period]]
if {![info exists ::so::activity($clock_port)]} { check_fail "no activity for $clock_port" }
set workload_period [expr {2.0 / [lindex $::so::activity($clock_port) 0]}]
if {abs($workload_period - $period) > 0.005 * $period} {
  check_fail [format "the workload runs %s at %.4f ns, the constraints at %.4f ns" \
    $clock_port [expr {1e9 * $workload_period}] [expr {1e9 * $period}]]
}

# power by group
# design_power gives internal, switching, leakage and total of the design, then of the sequential,
# combinational, clock, macro and pad groups
set scene [sta::cmd_scene]
set power [sta::design_power $scene]
proc group_mw {power index} {
  lmap value [lrange $power [expr {4 * $index}] [expr {4 * $index + 3}]] { expr {1e3 * $value} }
}
set total_mw [group_mw $power 0]
set rows [list "clock network" [group_mw $power 3] registers [group_mw $power 1] \
  "combinational logic" [group_mw $power 2]]
set cells_mw {0.0 0.0 0.0 0.0}
foreach {name figures} $rows {
  set cells_mw [lmap sum $cells_mw value $figures { expr {$sum + $value} }]
}
set macro_mw [group_mw $power 4]
set outside_mw [expr {[lindex $total_mw 3] - [lindex $cells_mw 3] - [lindex $macro_mw 3]}]
# the groups are summed in single precision, so they may miss the total by some tens of nW
if {abs($outside_mw) > 1e-3} { check_fail [format "%.6f mW lies outside the cell and macro groups" $outside_mw] }

# macros, Liberty and stated
set macro_count {}
set macro_liberty_w 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} { continue }
  if {![dict exists $macro_extra_mw $master]} { check_fail "no stated power for $master ([$inst getName])" }
  set sta_inst [sta::find_instance [$inst getName]]
  if {[$sta_inst liberty_cell] eq "NULL"} { check_fail "no Liberty cell for $master" }
  set macro_liberty_w [expr {$macro_liberty_w + [lindex [sta::instance_power $sta_inst $scene] 3]}]
  dict incr macro_count $master
}
foreach master [dict keys $macro_extra_mw] {
  if {![dict exists $macro_count $master]} { check_fail "stated power for $master, which the layout does not hold" }
}
if {abs(1e3 * $macro_liberty_w - [lindex $macro_mw 3]) > 1e-3} {
  check_fail [format "the macros draw %.6f mW one by one and %.6f mW as a group" \
    [expr {1e3 * $macro_liberty_w}] [lindex $macro_mw 3]]
}
set stated_mw 0.0
set stated_parts {}
dict for {master count} $macro_count {
  set stated_mw [expr {$stated_mw + $count * [dict get $macro_extra_mw $master]}]
  lappend stated_parts "$count x $master at [dict get $macro_extra_mw $master] mW"
}

# table
set line "%-22s %13s %14s %12s %10s"
puts [format $line group "internal (mW)" "switching (mW)" "leakage (mW)" "total (mW)"]
foreach {name figures} [concat $rows [list "standard cells" $cells_mw "SRAM macros, Liberty" $macro_mw]] {
  puts [format "%-22s %13.3f %14.3f %12.3f %10.3f" $name {*}$figures]
}
puts [format "%-22s %13s %14s %12s %10.3f" "SRAM macros, stated" "" "" "" $stated_mw]
puts [format "%-22s %13.3f %14.3f %12.3f %10.3f" total {*}[lrange $total_mw 0 2] [expr {[lindex $total_mw 3] + $stated_mw}]]
puts "stated macro power: [join $stated_parts {, }], given at 900 MHz and added unscaled to the workload's power at [format %.3f [expr {1e9 * $period}]] ns"
puts [format "workload at %s: %s, %d pins annotated, parasitics %s" \
  [string toupper $corner] [file tail $activity_file] $annotated $parasitics]

# standard cells by the unit that their name carries; tree, repair and hold buffers carry none
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} { continue }
  set name [$inst getName]
  if {[regexp {^u_mac_array\.g_unit\\?\[(\d+)\\?\]} $name -> index]} {
    set unit "MAC unit $index"
  } elseif {[regexp {^(u_[a-z_]+)\.} $name -> prefix]} {
    set unit $prefix
  } else {
    set unit "no unit in the name"
  }
  dict set units $unit [expr {[expr {[dict exists $units $unit] ? [dict get $units $unit] : 0.0}] \
    + 1e3 * [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]}]
}
set unit_sum 0.0
puts [format "%-22s %10s" unit "total (mW)"]
foreach unit [lsort [dict keys $units]] {
  puts [format "%-22s %10.3f" $unit [dict get $units $unit]]
  set unit_sum [expr {$unit_sum + [dict get $units $unit]}]
}
if {abs($unit_sum - [lindex $cells_mw 3]) > 1e-3} {
  check_fail [format "the units add up to %.6f mW, the groups to %.6f mW" $unit_sum [lindex $cells_mw 3]]
}

set cells_total [lindex $cells_mw 3]
if {$cells_total > $limit_mw} {
  puts [format "POWER CHECK FAIL: standard cells %.3f mW, over the limit of %.3f mW" $cells_total $limit_mw]
  exit 1
}
puts [format "POWER CHECK PASS: standard cells %.3f mW, limit %.3f mW (total %.3f mW with the macros)" \
  $cells_total $limit_mw [expr {[lindex $total_mw 3] + $stated_mw}]]
