source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/timing.tcl

read_corners
read_db $result_dir/4_place.odb
read_modes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# double width and spacing on the upper layers
create_ndr -name $clock_trunk_rule -width [list $clock_trunk_layers *2] -spacing [list $clock_trunk_layers *2]

# macro clock pins off the tree
# The tree builder gives macros a tree of their own, clocked well before the registers, so each macro
# clock pin that shares its net with registers is taken off here and hung on a register leaf afterwards.
# A macro behind its own clock gate stays, since the gate is a sink of the register tree.
set detached {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    set shared 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && ![[[$other getInst] getMaster] isBlock]} { set shared 1 }
    }
    if {$shared} {
      lappend detached $iterm
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off the tree: [llength $detached]"

# tree
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none

# macro clock pins on the register tree
# Each macro gets a buffer of its own as near its clock pin as the halo allows, driven by the parent of
# the nearest register leaf, so that it sits at the depth of the leaves. Its wire into the macro's pin
# channel takes the trunk rule, since the pin can lie 40 um or more from the nearest row.
set leaves {}
set buffer_master [[ord::get_db] findMaster $clock_buffer]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $clock_buffers} { continue }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lassign [$driver getAvgXY] found x y
      lappend leaves [list [$driver getInst] $x $y]
      break
    }
  }
}
foreach mterm [$buffer_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} { continue }
  if {[$mterm getIoType] eq "INPUT"} { set input_name [$mterm getName] } else { set output_name [$mterm getName] }
}
set index 0
foreach iterm $detached {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf buffer x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} { set best $buffer; set best_distance $distance }
  }
  if {$best eq ""} { error "no register leaf for [[$iterm getInst] getName]" }
  set parent [[$best findITerm $input_name] getNet]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm $input_name] connect $parent
  [$buffer findITerm $output_name] connect $net
  $iterm connect $net
  assign_ndr -ndr $clock_trunk_rule -net [$net getName]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s on %s beside it, fed from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$buffer getName] [$parent getName]]
  incr index
}
global_connect
detailed_placement

# macro clock gates earlier in the tree
# A macro behind its own clock gate is timed at the gate's place in the tree, about level with the registers.
# The SRAM models ask 50 ps of hold on every input at every corner, far above a flip-flop's clock-to-output at
# FF, so each write data bit into such a macro needs buffers. With macro_gate_levels_up above 0 the gate's clock
# pin moves that many levels up the tree, to the net that feeds the buffers above it, and buffers left driving
# nothing go; the macro's clock then comes earlier by their delays, which the inputs' setup slack pays for.
set lifted 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  if {$macro_gate_levels_up <= 0} { break }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} { continue }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} { continue }
    set gate [$driver getInst]
    set gate_clock ""
    foreach pin [$gate getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getSigType] eq "CLOCK"} { set gate_clock $pin }
    }
    if {$gate_clock eq "" || [$gate_clock getNet] eq "NULL"} { error "no clock net on the gate [$gate getName]" }
    set net [$gate_clock getNet]
    set path {}
    for {set level 0} {$level < $macro_gate_levels_up} {incr level} {
      set above [$net getFirstOutput]
      if {$above eq "NULL" || [[[$above getInst] getMaster] getName] ni [concat $clock_buffers [list $clock_buffer]]} { break }
      set input [[$above getInst] findITerm $input_name]
      if {[$input getNet] eq "NULL"} { break }
      lappend path [[$above getInst] getName]
      set net [$input getNet]
    }
    if {![llength $path]} { error "the clock gate [$gate getName] of [$inst getName] has no tree buffer above it" }
    set old_net [$gate_clock getNet]
    $gate_clock disconnect
    $gate_clock connect $net
    # buffers that now drive nothing go, from the gate's old net upwards
    set removed 0
    while {$old_net ne "NULL"} {
      set loads 0
      foreach other [$old_net getITerms] {
        if {[$other isInputSignal]} { incr loads }
      }
      if {$loads} { break }
      set above [$old_net getFirstOutput]
      if {$above eq "NULL"} { break }
      set buffer [$above getInst]
      set next [[$buffer findITerm $input_name] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old_net
      incr removed
      set old_net $next
    }
    puts [format "clock gate %s of %s: clock from %s, %d levels up past %s; %d buffers left without loads removed" \
      [$gate getName] [$inst getName] [$net getName] [llength $path] [join $path {, }] $removed]
    incr lifted
  }
}
if {$macro_gate_levels_up > 0 && !$lifted} { error "macro_gate_levels_up is $macro_gate_levels_up, but no macro has a clock gate of its own" }

# scan order by the built tree
source [file dirname [info script]]/scan_reorder.tcl

# trunk nets
# Nets that feed only tree buffers take the rule. The router keeps them on M5 to M7.
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set loads 0
  set only_buffers 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    incr loads
    if {[[[$iterm getInst] getMaster] getName] ni $clock_buffers} { set only_buffers 0 }
  }
  if {$loads && $only_buffers} {
    assign_ndr -ndr $clock_trunk_rule -net [$net getName]
    incr trunks
  }
}
puts "clock trunk nets with $clock_trunk_rule: $trunks"

# constraints against the built tree
# The port budgets count from the mean arrival at the registers, which the constraints find only once
# the tree stands, so they are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repick_ports
report_clock_figures $report_dir/5_cts_clock_before_repair.txt

# timing repair
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
estimate_parasitics -placement
repick_ports

# reports
report_slack_figures $report_dir/5_cts_slack.txt
report_clock_figures $report_dir/5_cts_clock.txt
report_checks -path_delay max -scenes $timing_corner -group_path_count 5 > $report_dir/5_cts_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 5 > $report_dir/5_cts_hold.txt

write_db $result_dir/5_cts.odb
write_def $result_dir/5_cts.def
