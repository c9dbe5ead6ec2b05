set check_name "IR CHECK"
set corner tt
source [file join [file dirname [info script]] read_design.tcl]

# inputs
if {![info exists ::env(ACTIVITY)]} { check_fail "ACTIVITY names no activity file" }
set activity_file $::env(ACTIVITY)
# the feed points that the configuration's sign-off includes, so that both drop checks feed the same points
set config_file [expr {$variant eq "" ? "signoff/csi_predictor.toml" : "signoff/csi_predictor_$variant.toml"}]
if {![file exists $config_file]} { check_fail "missing $config_file" }
set stream [open $config_file]
set config_text [read $stream]
close $stream
if {![regexp -line {^include\s*=\s*\[(.*)\]\s*$} $config_text -> includes]} { check_fail "$config_file has no include line" }
set feeds_files [regexp -all -inline {signoff/feeds[A-Za-z0-9_]*\.toml} $includes]
if {[llength $feeds_files] != 1} { check_fail "$config_file includes [llength $feeds_files] feed point files, not one" }
set feeds_file [lindex $feeds_files 0]
if {[info exists ::env(FEEDS)]} { set feeds_file $::env(FEEDS) }
set ir_dir $work_dir
if {[info exists ::env(IR_DIR)]} { set ir_dir $::env(IR_DIR) }
file mkdir $ir_dir
foreach file [list $activity_file $feeds_file] {
  if {![file exists $file]} { check_fail "missing $file" }
}
if {!$extracted} { check_fail "no extracted parasitics: $parasitics" }
puts "feed points: $feeds_file"
set supply [dict get $corner_volts $corner]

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
set clock [get_clocks -quiet $clock_port]
if {[llength $clock] != 1} { check_fail "no single clock on $clock_port" }
set period [sta::time_ui_sta [get_property $clock period]]
if {![info exists ::so::activity($clock_port)]} { check_fail "no activity for $clock_port" }
set workload_period [expr {2.0 / [lindex $::so::activity($clock_port) 0]}]
if {abs($workload_period - $period) > 0.005 * $period} {
  check_fail [format "the workload runs %s at %.4f ns, the constraints at %.4f ns" \
    $clock_port [expr {1e9 * $workload_period}] [expr {1e9 * $period}]]
}

# layer resistance
# the platform leaves M8 and M9 without resistance
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# macro power, Liberty and stated
# The stated power is given at 900 MHz; with IR_STATED_AT_PERIOD=1 it is scaled to the constrained clock and
# judged so, as for a configuration faster than 900 MHz.
set stated_frequency 900e6
set stated_scale 1.0
if {[info exists ::env(IR_STATED_AT_PERIOD)]} {
  if {$::env(IR_STATED_AT_PERIOD) ni {0 1}} { check_fail "IR_STATED_AT_PERIOD is $::env(IR_STATED_AT_PERIOD), not 0 or 1" }
  if {$::env(IR_STATED_AT_PERIOD)} { set stated_scale [expr {1.0 / ($stated_frequency * $period)}] }
}
set scene [sta::cmd_scene]
set total_w [lindex [sta::design_power $scene] 3]
set stated_w 0.0
set macro_count {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} { continue }
  if {![dict exists $macro_extra_mw $master]} { check_fail "no stated power for $master ([$inst getName])" }
  set sta_inst [sta::find_instance [$inst getName]]
  if {[$sta_inst liberty_cell] eq "NULL"} { check_fail "no Liberty cell for $master" }
  set extra_w [expr {1e-3 * $stated_scale * [dict get $macro_extra_mw $master]}]
  set own_w [lindex [sta::instance_power $sta_inst $scene] 3]
  set_pdnsim_inst_power -inst [$inst getName] -corner $corner -power [expr {$own_w + $extra_w}]
  set stated_w [expr {$stated_w + $extra_w}]
  dict incr macro_count $master
}
foreach master [dict keys $macro_extra_mw] {
  if {![dict exists $macro_count $master]} { check_fail "stated power for $master, which the layout does not hold" }
}
set grid_w [expr {$total_w + $stated_w}]
puts [format "grid load: %.3f mW at %s %.2f V (%.3f mW of it stated for %d macros, given at 900 MHz, x%.3f), %.2f mA" \
  [expr {1e3 * $grid_w}] [string toupper $corner] $supply [expr {1e3 * $stated_w}] \
  [tcl::mathop::+ {*}[dict values $macro_count]] $stated_scale [expr {1e3 * $grid_w / $supply}]]
if {$stated_scale != 1.0} {
  puts [join [lmap master [dict keys $macro_extra_mw] { format "stated power of %s scaled to %.2f mW" $master \
    [expr {$stated_scale * [dict get $macro_extra_mw $master]}] }] \n]
}

# feed points
# Every line of the file must be read. A point must lie on a wire of its net on its layer, because
# the analysis quietly moves a point that misses to the nearest node of the net.
set stream [open $feeds_file]
set feeds {}
set net_name ""
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#" || $line eq {[power]}} { continue }
  if {[regexp {^sources\.(\w+)\s*=\s*\[$} $line -> net_name]} {
    dict set feeds $net_name {}
  } elseif {$net_name ne "" && [regexp {^\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\],?$} $line -> layer x y]} {
    dict lappend feeds $net_name [list $layer $x $y]
  } elseif {$net_name ne "" && $line eq "\]"} {
    set net_name ""
  } else {
    close $stream
    check_fail "unread line in $feeds_file: $line"
  }
}
close $stream
if {$net_name ne ""} { check_fail "$feeds_file ends inside the list of $net_name" }

# static drop per rail
set rails {VDD VSS}
set results {}
foreach rail $rails {
  set net [$block findNet $rail]
  if {$net eq "NULL"} { check_fail "no net $rail in $def_file" }
  if {![dict exists $feeds $rail] || ![llength [dict get $feeds $rail]]} { check_fail "no feed points for $rail in $feeds_file" }
  set level [expr {$rail eq "VDD" ? $supply : 0.0}]
  set source_file $ir_dir/feeds_$rail.csv
  set stream [open $source_file w]
  foreach point [dict get $feeds $rail] {
    lassign $point layer x y
    set dbu_x [ord::microns_to_dbu $x]
    set dbu_y [ord::microns_to_dbu $y]
    set found 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} { continue }
        if {$dbu_x >= [$wire xMin] && $dbu_x <= [$wire xMax] && $dbu_y >= [$wire yMin] && $dbu_y <= [$wire yMax]} {
          set found 1
          break
        }
      }
      if {$found} { break }
    }
    if {!$found} { check_fail "feed point ($x, $y) of $rail lies on no $layer wire of its net" }
    puts $stream [format "%.3f,%.3f,%.1f,%.3f" $x $y $feed_size $level]
  }
  close $stream

  set voltage_file $ir_dir/ir_$rail.csv
  file delete $voltage_file
  analyze_power_grid -net $rail -corner $corner -vsrc $source_file -voltage_file $voltage_file
  if {![file exists $voltage_file]} { check_fail "the analysis of $rail wrote no voltages" }
  set stream [open $voltage_file]
  gets $stream
  set drop 0.0
  set worst "none"
  set nodes 0
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      close $stream
      check_fail "unread line in $voltage_file: $line"
    }
    set node_drop [expr {abs([lindex $fields 5] - $level)}]
    if {$node_drop > $drop} {
      set drop $node_drop
      set worst [format "%s (%.3f, %.3f)" [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
    }
    incr nodes
  }
  close $stream
  if {!$nodes} { check_fail "no instance voltages for $rail in $voltage_file" }
  dict set results $rail [list [expr {100.0 * $drop / $supply}] [expr {1e3 * $drop}] $worst [llength [dict get $feeds $rail]] $nodes]
}

# table
puts [format "%-5s %9s %9s %11s %8s  %s" rail "drop (%)" "drop (mV)" "feed points" "pins" "worst instance"]
foreach rail $rails {
  lassign [dict get $results $rail] percent millivolts worst points nodes
  puts [format "%-5s %9.3f %9.2f %11d %8d  %s" $rail $percent $millivolts $points $nodes $worst]
}

# At the constrained period the block's current would grow by the stated part's share, so where the stated
# power is judged at 900 MHz the drop is scaled by the same ratio as an estimate; it is not judged.
if {$stated_scale == 1.0} {
  set scale [expr {($grid_w + $stated_w * (1.0 / ($stated_frequency * $period) - 1.0)) / $grid_w}]
  puts [format "estimate with the stated power scaled to %.3f ns: current x%.3f, %s" [expr {1e9 * $period}] $scale \
    [join [lmap rail $rails { format "%s %.2f%%" $rail [expr {$scale * [lindex [dict get $results $rail] 0]}] }] {, }]]
}

set over {}
foreach rail $rails {
  lassign [dict get $results $rail] percent millivolts
  if {$percent > $ir_limit_pct} { lappend over [format "%s %.3f%% (%.2f mV)" $rail $percent $millivolts] }
}
set summary [join [lmap rail $rails { format "%s %.3f%%" $rail [lindex [dict get $results $rail] 0] }] {, }]
if {[llength $over]} {
  puts "IR CHECK FAIL: [join $over {, }] over the limit of $ir_limit_pct%"
  exit 1
}
puts "IR CHECK PASS: $summary, limit $ir_limit_pct% per rail"
