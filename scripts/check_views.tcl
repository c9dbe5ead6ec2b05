set check_name VIEWS
source [file join [file dirname [info script]] .. flow settings.tcl]

proc check_fail {message} {
  puts "$::check_name FAIL: $message"
  exit 1
}

set view_dir build/views
if {[info exists ::env(VIEW_DIR)]} { set view_dir $::env(VIEW_DIR) }
set work_dir $view_dir/check
file mkdir $work_dir
set files [list $design.lef $design.v $design.spef $design.gds ${design}_func.sdc ${design}_shift.sdc]
foreach corner $corners {
  lappend files ${design}_$corner.lib
}
foreach file $files {
  if {![file exists $view_dir/$file] || [file size $view_dir/$file] == 0} { check_fail "missing or empty $view_dir/$file" }
}
set misses {}
proc miss {message} {
  lappend ::misses $message
  puts "miss: $message"
}

# ports of the netlist
set file [open $view_dir/$design.v]
set header ""
set stage before
while {[gets $file line] >= 0} {
  if {$stage eq "before" && [regexp "^module $design\\y" $line]} { set stage names }
  if {$stage eq "declarations" && ![regexp {^\s*((input|output|inout|wire)\y.*)?$} $line]} { break }
  if {$stage ne "before"} { append header $line\n }
  if {$stage eq "names" && [string first ");" $line] >= 0} { set stage declarations }
}
close $file
if {![regexp "^module $design \\((\[^;\]*)\\);(.*)$" $header -> port_names declarations]} {
  check_fail "no module $design with ports in $view_dir/$design.v"
}
set ports {}
set port_ranges {}
foreach {- direction range name} [regexp -all -inline {\n\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $declarations] {
  set range [string trim $range]
  dict set port_ranges $name [list $direction $range]
  if {$range eq ""} {
    dict set ports $name $direction
  } else {
    regexp {\[(\d+):(\d+)\]} $range -> high low
    for {set bit $low} {$bit <= $high} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
}
set header_names [lmap name [split $port_names ,] { string trim $name }]
if {[lsort $header_names] ne [lsort [dict keys $port_ranges]]} {
  check_fail "the netlist's header names [llength $header_names] ports and declares [dict size $port_ranges]"
}
puts "netlist: [dict size $port_ranges] ports, [dict size $ports] bits"

# abstract
read_lef $tech_lef
read_lef $view_dir/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { check_fail "no macro $design in $view_dir/$design.lef" }
if {[$master getType] ne "BLOCK"} { miss "macro class [$master getType], not BLOCK" }
set signal_layers {}
for {set level 1} {$level <= 7} {incr level} {
  lappend signal_layers M$level
}
set lef_pins {}
set pin_layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} { dict set layers [$layer getName] 1 }
    }
  }
  set layers [dict keys $layers]
  switch [$mterm getSigType] {
    POWER - GROUND {
      dict set lef_pins $name [$mterm getSigType]
      if {$layers ne "M9"} { miss "supply pin $name on {$layers}, not M9" }
    }
    default {
      dict set lef_pins $name [string tolower [$mterm getIoType]]
      if {![llength $layers]} { miss "pin $name has no shape" }
      foreach layer $layers {
        if {$layer ni $signal_layers} { miss "pin $name on $layer, outside M1 to M7" }
        dict set pin_layers $layer 1
      }
    }
  }
}
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $lef_pins $name] || [dict get $lef_pins $name] ne $type} { miss "no $type pin $name in the abstract" }
}
dict for {name direction} $ports {
  if {![dict exists $lef_pins $name]} {
    miss "port $name has no pin in the abstract"
  } elseif {[dict get $lef_pins $name] ne $direction} {
    miss "pin $name is [dict get $lef_pins $name] in the abstract and $direction in the netlist"
  }
}
dict for {name type} $lef_pins {
  if {![dict exists $ports $name] && $type ni {POWER GROUND}} { miss "abstract pin $name is no port of the netlist" }
}
set obstructed {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} { dict set obstructed [$layer getName] 1 }
}
foreach layer $signal_layers {
  if {![dict exists $obstructed $layer]} { miss "no obstruction on $layer" }
}
puts [format "abstract: %.3f x %.3f um, %d pins (%d supply), pin layers {%s}, obstructions on {%s}" \
  [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [dict size $lef_pins] \
  [llength [lsearch -all -regexp [dict values $lef_pins] {POWER|GROUND}]] [dict keys $pin_layers] [dict keys $obstructed]]

# pins of each timing view
set outline_pins {}
foreach corner $corners {
  set file [open $view_dir/${design}_$corner.lib]
  set text [read $file]
  close $file
  if {![regexp "\\ycell \\(\"?$design\"?\\)" $text]} { miss "no cell $design in the $corner view" }
  set lib_pins {}
  foreach {- name} [regexp -all -inline {\ypin\s*\(\s*"?([^")]+)"?\s*\)} $text] {
    dict set lib_pins $name 1
  }
  foreach name [dict keys $ports] {
    if {![dict exists $lib_pins $name]} { miss "port $name has no pin in the $corner view" }
  }
  foreach name [dict keys $lib_pins] {
    if {![dict exists $ports $name]} { miss "$corner view pin $name is no port of the netlist" }
  }
  puts "$corner view: [dict size $lib_pins] pins"
}

# a top that holds the block alone
set top views_top
set file [open $work_dir/$top.v w]
puts $file "module $top ([join [dict keys $port_ranges] {, }]);"
dict for {name spec} $port_ranges {
  lassign $spec direction range
  puts $file "  $direction [string trim "$range $name"];"
}
puts $file "  $design u_block ([join [lmap name [dict keys $port_ranges] { string cat .$name ($name) }] {, }]);"
puts $file "endmodule"
close $file

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $view_dir/${design}_$corner.lib
}
read_verilog $work_dir/$top.v
link_design $top

# zero port budgets, so each slack gives the view's own check or arc
# The clock is propagated, as at a routed top. With an ideal clock the timer takes the view's clock tree
# delay off every arc and check.
set period 1111
create_clock -name core_clk -period $period [get_ports core_clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock core_clk [all_inputs -no_clocks]
set_output_delay 0 -clock core_clk [all_outputs]

# The func view holds scan_en by case analysis, so it has no check there.
set unchecked_inputs {scan_en}
proc path_slack {side direction port corner} {
  set paths [find_timing_paths -$direction [get_ports $port] -path_delay $side -scenes $corner]
  if {![llength $paths]} { return "" }
  return [get_property [lindex $paths 0] slack]
}
set figures {}
foreach corner $corners {
  dict for {port direction} $ports {
    if {$port eq "core_clk"} { continue }
    if {$direction eq "input"} {
      set setup_slack [path_slack max from $port $corner]
      set hold_slack [path_slack min from $port $corner]
      if {$port in $unchecked_inputs} {
        if {$setup_slack ne "" || $hold_slack ne ""} { miss "$port has a check in the $corner view, but is held constant" }
        continue
      }
      if {$setup_slack eq "" || $hold_slack eq ""} {
        miss "$port has no setup or hold check in the $corner view"
        continue
      }
      set setup [expr {$period - $setup_slack}]
      set hold [expr {-$hold_slack}]
      dict set figures $corner $port [list $setup $hold]
      if {$setup + $hold <= 0} { miss [format "%s at %s: setup %.1f and hold %.1f ps leave no window" $port $corner $setup $hold] }
      if {$setup >= $period || $hold >= $period} { miss [format "%s at %s: setup %.1f or hold %.1f ps beyond the period" $port $corner $setup $hold] }
    } else {
      set late_slack [path_slack max to $port $corner]
      set early_slack [path_slack min to $port $corner]
      if {$late_slack eq "" || $early_slack eq ""} {
        miss "$port has no clock-to-output arc in the $corner view"
        continue
      }
      set late [expr {$period - $late_slack}]
      set early $early_slack
      dict set figures $corner $port [list $late $early]
      if {$early <= 0 || $late < $early || $late >= $period} {
        miss [format "%s at %s: clock-to-output %.1f to %.1f ps" $port $corner $early $late]
      }
    }
  }
}

# clock-to-output grows from the fast to the slow corner
set order [lsort -command {apply {{a b} { expr {[lsearch {ff tt ss} $a] - [lsearch {ff tt ss} $b]}}}} $corners]
dict for {port direction} $ports {
  if {$direction ne "output"} { continue }
  foreach index {0 1} {
    set values {}
    foreach corner $order {
      if {[dict exists $figures $corner $port]} { lappend values [lindex [dict get $figures $corner $port] $index] }
    }
    if {[llength $values] != [llength $order]} { continue }
    for {set step 1} {$step < [llength $values]} {incr step} {
      if {[lindex $values $step] <= [lindex $values $step-1]} {
        miss [format "%s %s clock-to-output is not slower at %s than at %s (%s ps)" $port [lindex {late early} $index] \
          [lindex $order $step] [lindex $order $step-1] [join [lmap value $values { format %.1f $value }] ", "]]
      }
    }
  }
}

# summary
set out [open $work_dir/views_check.txt w]
set header [format "%-13s %-6s %-12s %9s %9s" pin corner figure late/setup early/hold]
puts $out $header
puts $header
foreach port {core_rst_n in_valid in_data[0] in_link[7] out_ready scan_in[0] in_ready out_valid out_data[31] out_horizon[1] scan_out[0]} {
  foreach corner $order {
    if {![dict exists $figures $corner $port]} { continue }
    lassign [dict get $figures $corner $port] first second
    set kind [expr {[dict get $ports $port] eq "input" ? "setup/hold" : "clock-to-out"}]
    set line [format "%-13s %-6s %-12s %9.1f %9.1f" $port $corner $kind $first $second]
    puts $out $line
    puts $line
  }
}
foreach corner $order {
  set setups {}
  set holds {}
  set lates {}
  set earlies {}
  dict for {port values} [dict get $figures $corner] {
    if {[dict get $ports $port] eq "input"} {
      lappend setups [lindex $values 0]
      lappend holds [lindex $values 1]
    } else {
      lappend lates [lindex $values 0]
      lappend earlies [lindex $values 1]
    }
  }
  set line [format "%s: %d inputs checked, setup %.1f to %.1f ps, hold %.1f to %.1f ps; %d outputs, clock-to-output %.1f to %.1f ps" \
    $corner [llength $setups] [tcl::mathfunc::min {*}$setups] [tcl::mathfunc::max {*}$setups] \
    [tcl::mathfunc::min {*}$holds] [tcl::mathfunc::max {*}$holds] [llength $lates] \
    [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$lates]]
  puts $out $line
  puts $line
}
close $out

if {[llength $misses]} {
  check_fail "[llength $misses] faults in $view_dir, first: [lindex $misses 0]"
}
puts "$check_name PASS: abstract, netlist and views at [join $order {, }] agree on [dict size $ports] port bits, and every arc is sane"
