source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/timing.tcl

proc fail {message} {
  puts "power: $message"
  exit 1
}

read_corners
read_db $power_start.odb
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]
read_parasitics $power_spef
report_slack_figures $report_dir/9_power_slack_before.txt

proc slack_ps {scene side} {
  expr {1e12 * [sta::worst_slack_scene $scene $side]}
}

proc electrical_counts {} {
  list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]
}

# slack, area and power for the before-and-after table
proc layout_figures {} {
  set figures {}
  foreach scene [sta::scenes] {
    dict set figures "setup [$scene name] (ps)" [slack_ps $scene max]
    dict set figures "hold [$scene name] (ps)" [slack_ps $scene min]
  }
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [$master isBlock]} { continue }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  dict set figures "cell area (um2)" $area
  # design_power gives internal, switching, leakage and total power of the whole design, then of the
  # sequential, combinational, clock, macro and pad groups
  foreach corner [list $::power_corner $::timing_corner] {
    set power [sta::design_power [sta::find_scene $corner]]
    dict set figures "cell leakage $corner (uW)" [expr {1e6 * ([lindex $power 2] - [lindex $power 18])}]
    if {$corner eq $::power_corner} { dict set figures "total power $corner (mW)" [expr {1e3 * [lindex $power 3]}] }
  }
  return $figures
}
set figures_before [layout_figures]
set electrical_start [electrical_counts]
set antennas_start [check_antennas]
puts "power: start with $electrical_start electrical violations and $antennas_start antenna violations"

# The floors are the margins, or the start where it is below them, so that no change makes a miss worse.
set setup_scenes {}
set setup_start {}
set setup_floor {}
set hold_floor {}
foreach scene [sta::scenes] {
  set name [$scene name]
  if {[regsub {_shift$} $name {}] eq $timing_corner} {
    lappend setup_scenes $scene
    dict set setup_start $name [slack_ps $scene max]
    dict set setup_floor $name [expr {min($power_setup_margin, [slack_ps $scene max])}]
  }
  dict set hold_start $name [slack_ps $scene min]
  dict set hold_floor $name [expr {min($hold_margin, [slack_ps $scene min])}]
}

proc misses {} {
  set found {}
  foreach scene $::setup_scenes {
    set slack [slack_ps $scene max]
    if {$slack < [dict get $::setup_floor [$scene name]]} { lappend found [format "setup at %s (%.1f ps)" [$scene name] $slack] }
  }
  foreach scene [sta::scenes] {
    set slack [slack_ps $scene min]
    if {$slack < [dict get $::hold_floor [$scene name]]} { lappend found [format "hold at %s (%.1f ps)" [$scene name] $slack] }
  }
  foreach {kind count} [electrical_counts] {
    if {$count > [dict get $::electrical_start $kind]} { lappend found "$count $kind violations" }
  }
  return $found
}

# worst setup and hold slack over the pins of a cell and every scene, in ps
proc cell_slack {inst} {
  set setup 1e30
  set hold 1e30
  foreach pin [get_pins -of_objects [sta::db_to_sta_inst $inst]] {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  list $setup $hold
}

# A configuration may bar threshold steps on cells whose output transition is over power_vt_slew_limit (ps);
# without it slack alone decides.
if {![info exists power_vt_slew_limit]} { set power_vt_slew_limit "" }

# worst transition at a cell's outputs over every scene, in ps
proc output_slew {inst} {
  set slew 0.0
  foreach pin [get_pins -of_objects [sta::db_to_sta_inst $inst] -filter "direction == output"] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}

# worst hold slack at the drivers of a cell's inputs, in ps
proc driver_hold {inst} {
  set hold 1e30
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} { continue }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set hold [expr {min($hold, [get_property [sta::db_to_sta_pin $other] slack_min])}]
      }
    }
  }
  return $hold
}

# cells that may change: logic off the clock network, so no clock buffer, clock gate, flop, macro, tie,
# spare, fill or tap, and nothing under dont_touch; port buffers may change
set clock_cells {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} { dict set clock_cells [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1 }
}
set changeable {}
set original {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]} { continue }
  if {[string match TIE* $name] || [string match ICG* $name] || [string match $spare_prefix* [$inst getName]]} { continue }
  if {[dict exists $clock_cells $inst]} { continue }
  lappend changeable $inst
  dict set original $inst $name
}
puts "power: [llength $changeable] cells may change, [dict size $clock_cells] cells on the clock network stay"

# Scan flip-flops may take a smaller drive and a slower threshold, though they are clock sinks: the repair
# after the tree sizes flip-flops up on paths that later have slack, and their internal power counts in
# every cycle.
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$inst isDoNotTouch] || [string match $spare_prefix* [$inst getName]]} { continue }
  if {![string match SDF* [$master getName]]} { continue }
  lappend flops $inst
  dict set original $inst [$master getName]
}

# next slower threshold of the same cell
proc vt_twin {name} {
  if {![regexp {^(.*_)([A-Z]+)$} $name -> base tag]} { return "" }
  set step [lsearch -exact $::power_vt_steps $tag]
  if {$step < 0 || $step == [llength $::power_vt_steps] - 1} { return "" }
  set twin $base[lindex $::power_vt_steps $step+1]
  if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
  return $twin
}

# next smaller drive of the same cell family and threshold, among the cells that may be used
sta::make_equiv_cells [get_libs *]
set size_pattern {^(.+)x[0-9p]+[a-z]*(_[^_]+_[^_]+_[A-Z]+)$}
proc smaller_twin {name} {
  if {![regexp $::size_pattern $name -> family suffix]} { return "" }
  set area [[[ord::get_db] findMaster $name] getArea]
  set best ""
  set best_area 0
  foreach cell [sta::find_equiv_cells [lindex [get_lib_cells */$name] 0]] {
    set other [get_name $cell]
    if {![regexp $::size_pattern $other -> other_family other_suffix]} { continue }
    if {$other_family ne $family || $other_suffix ne $suffix} { continue }
    set master [[ord::get_db] findMaster $other]
    if {$master eq "NULL"} { continue }
    set barred 0
    foreach pattern $::dont_use_cells {
      if {[string match $pattern $other]} { set barred 1 }
    }
    set other_area [$master getArea]
    if {!$barred && $other_area < $area && $other_area > $best_area} {
      set best $other
      set best_area $other_area
    }
  }
  return $best
}

# Takes changes back until no floor is missed: half of the changed cells on paths under their floors at a
# time, tightest first. A miss that none of them is on (a shared driver made slower, or a slew limit)
# takes back half of all. Each move is {cell, cell to go back to, cell now, slack}; returns those kept.
proc take_back {moves} {
  set kept $moves
  set taken {}
  set count 0
  while {[llength [set found [misses]]]} {
    if {![llength $kept]} {
      report_check_types -max_slew -max_capacitance -max_fanout -violators
      fail "all changes are taken back and it still misses: [join $found {, }]"
    }
    set setup_floor [tcl::mathfunc::min {*}[dict values $::setup_floor]]
    set hold_floor [tcl::mathfunc::min {*}[dict values $::hold_floor]]
    set suspects {}
    foreach move $kept {
      lassign [cell_slack [lindex $move 0]] setup hold
      if {$setup < $setup_floor || $hold < $hold_floor} { lappend suspects $move }
    }
    if {![llength $suspects]} { set suspects $kept }
    set suspects [lsort -real -index 3 $suspects]
    foreach move [lrange $suspects 0 [expr {([llength $suspects] - 1) / 2}]] {
      lassign $move inst back now
      replace_cell [sta::db_to_sta_inst $inst] $back
      dict set taken $inst 1
      incr count
    }
    set remaining {}
    foreach move $kept {
      if {![dict exists $taken [lindex $move 0]]} { lappend remaining $move }
    }
    set kept $remaining
  }
  puts "power: [llength $moves] changes, [llength $kept] kept, $count taken back"
  return $kept
}

# Rounds of changes by slack: every cell over the margin and guard takes one step, the cells with most
# slack first, in batches timed one after the other. A cell taken back waits for the next round.
proc change_rounds {kind twin_proc guard {hold_guard ""} {cells ""}} {
  if {$cells eq ""} { set cells $::changeable }
  set count 0
  for {set round 1} {$round <= $::power_rounds} {incr round} {
    set candidates {}
    foreach inst $cells {
      set now [[$inst getMaster] getName]
      set next [$twin_proc $now]
      if {$next eq ""} { continue }
      set setup [lindex [cell_slack $inst] 0]
      if {$setup <= $::power_setup_margin + $guard} { continue }
      if {$hold_guard ne "" && [driver_hold $inst] < $::hold_margin + $hold_guard} { continue }
      if {$kind eq "threshold" && $::power_vt_slew_limit ne "" && [output_slew $inst] > $::power_vt_slew_limit} { continue }
      lappend candidates [list $inst $now $next $setup]
    }
    set candidates [lsort -real -decreasing -index 3 $candidates]
    puts "power: $kind round $round, [llength $candidates] candidates"
    set round_count 0
    for {set first 0} {$first < [llength $candidates]} {incr first $::power_batch} {
      # slack that the batches before have spent
      set batch {}
      foreach move [lrange $candidates $first [expr {$first + $::power_batch - 1}]] {
        lassign $move inst now next
        set setup [lindex [cell_slack $inst] 0]
        if {$setup > $::power_setup_margin + $guard} { lappend batch [list $inst $now $next $setup] }
      }
      foreach move $batch {
        replace_cell [sta::db_to_sta_inst [lindex $move 0]] [lindex $move 2]
      }
      incr round_count [llength [take_back $batch]]
    }
    incr count $round_count
    if {!$round_count} { break }
  }
  return $count
}

# downsizing
# The router's repair_timing -recover_power changes no cell on a routed layout with extracted parasitics,
# and on estimated ones it moves cells and gives up setup, so cells are downsized here by slack instead.
# Sizes come first, since they save area as well as power, and thresholds take the slack left.
set masters {}
foreach inst [concat $changeable $flops] {
  dict set masters $inst [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
set size_steps [change_rounds size smaller_twin $power_size_guard $power_size_hold_guard]
set flop_steps [change_rounds size smaller_twin $power_size_guard $power_size_hold_guard $flops]
puts "power: $size_steps size steps, $flop_steps of flip-flops"

# threshold swaps
# The thresholds share footprints and pins, so these cells keep their places and wires. The flip-flops
# take them too, since a slower flip-flop also draws less internal power at each clock edge.
lappend changeable {*}$flops
set vt_steps [change_rounds threshold vt_twin $power_vt_guard]
puts "power: $vt_steps threshold steps"

# buffers
# Repair on global routes buffered short paths against the router's wire estimate, and the slower
# thresholds above add delay to many of them, so a hold or repair buffer goes where the hold slack at
# its loads would stay over the margin without it. Only buffers with ample setup slack qualify, since the
# timer sees the merged net without its wire until it is routed and extracted again.
proc removable {inst} {
  foreach pattern $::removable_buffers {
    if {[string match $pattern [$inst getName]]} { return [string match BUF* [[$inst getMaster] getName]] }
  }
  return 0
}

proc remove_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set record [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$in_net getName] [$out_net getName] $loads]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return $record
}

proc restore_buffer {record} {
  lassign $record name master location orient in_name out_name loads
  set in_net [$::block findNet $in_name]
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set out_net [odb::dbNet_create $::block $out_name]
  dict set ::restored_nets $out_name 1
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out_net
  }
}

# span of the net that a buffer's removal would leave, in um, which the timer only sees once it is routed;
# release 1.5's first removal merged an SRAM address net across both state macros and broke the slew limit
proc merged_span {inst} {
  set xs {}
  set ys {}
  foreach pin {A Y} {
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# removes a batch, and where the batch misses a floor, puts it back and tries each half
proc remove_batch {names} {
  set records {}
  foreach name $names {
    lappend records [remove_buffer [$::block findInst $name]]
  }
  if {![llength [misses]]} { return $records }
  foreach record [lreverse $records] {
    restore_buffer $record
  }
  # A buffer put back is a new cell on a new net, which the timer estimates, so the slack can end a few
  # hundredths of a ps under its floor and every later batch then misses. The start's parasitics, read
  # again, give those nets their wires back by name.
  if {[llength [misses]]} { read_parasitics $::power_spef }
  if {[llength $names] == 1} { return {} }
  set half [expr {[llength $names] / 2}]
  concat [remove_batch [lrange $names 0 $half-1]] [remove_batch [lrange $names $half end]]
}

set original_by_name {}
set masters_by_name {}
foreach inst $changeable {
  dict set original_by_name [$inst getName] [dict get $original $inst]
  dict set masters_by_name [$inst getName] [dict get $masters $inst]
}
# rounds, since a buffer ahead of another in a chain is tried once the later one has gone
# The buffers may take hold down to their own floor, which lies between the margin and the stage's limit.
foreach scene [sta::scenes] {
  dict set hold_floor [$scene name] [expr {min($power_remove_hold_floor, [dict get $hold_floor [$scene name]])}]
}
set restored_nets {}
set removed_buffers {}
for {set round 1} {$round <= $power_rounds} {incr round} {
  set candidates {}
  foreach inst $changeable {
    if {![removable $inst]} { continue }
    set out_net [[$inst findITerm Y] getNet]
    if {[llength [$out_net getBTerms]]} { continue }
    set chained 0
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal] && [removable [$iterm getInst]]} { set chained 1 }
    }
    if {$chained || [merged_span $inst] > $power_remove_span} { continue }
    lassign [cell_slack $inst] setup hold
    if {$setup > $power_remove_setup_guard && $hold > $power_remove_hold_floor + $power_remove_hold_guard} {
      lappend candidates [list [$inst getName] $hold]
    }
  }
  set candidates [lsort -real -decreasing -index 1 $candidates]
  set round_removed {}
  for {set first 0} {$first < [llength $candidates]} {incr first $power_batch} {
    set names [lmap candidate [lrange $candidates $first [expr {$first + $power_batch - 1}]] { lindex $candidate 0 }]
    lappend round_removed {*}[remove_batch $names]
  }
  puts "power: buffer round $round, [llength $candidates] candidates, [llength $round_removed] removed"
  lappend removed_buffers {*}$round_removed

  # the cells again by name, since removed and restored buffers leave stale handles
  set changeable {}
  set original {}
  set masters {}
  dict for {name cell} $original_by_name {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { continue }
    lappend changeable $inst
    dict set original $inst $cell
    dict set masters $inst [dict get $masters_by_name $name]
  }
  if {![llength $round_removed]} { break }
}
puts "power: [llength $removed_buffers] buffers removed"
set reconnected {}
foreach record $removed_buffers {
  dict set reconnected [lindex $record 4] 1
}

set resized {}
foreach inst $changeable {
  if {![regexp {^(.*)_[A-Z]+$} [[$inst getMaster] getName] -> now] || ![regexp {^(.*)_[A-Z]+$} [dict get $masters $inst] -> before]} {
    error "no threshold in the name of [$inst getName]"
  }
  if {$now ne $before} { dict set resized $inst 1 }
}
set found [misses]
if {[llength $found]} { fail "changes miss before routing: [join $found {, }]" }
foreach scene $setup_scenes {
  puts [format "power: setup %.1f ps at %s before routing" [slack_ps $scene max] [$scene name]]
}

# legalize resized cells around the others
set locations {}
set locked {}
foreach inst [$block getInsts] {
  dict set locations $inst [list {*}[$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $resized $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# reroute the nets of resized and moved cells
set touched {}
foreach inst [$block getInsts] {
  set moved [expr {[dict get $locations $inst] ne [list {*}[$inst getLocation] [$inst getOrient]]}]
  if {!$moved && ![dict exists $resized $inst]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched $net 1 }
  }
}
# a buffer put back in one batch may have gone in a smaller one
foreach name [concat [dict keys $reconnected] [dict keys $restored_nets]] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set touched $net 1 }
}
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "power: [dict size $resized] cells resized, [llength $removed_buffers] buffers removed, [dict size $touched] nets to reroute"
global_route -end_incremental
file delete $report_dir/9_power_drc.rpt
if {[dict size $touched]} {
  detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc $report_dir/9_power_drc.rpt -verbose 1
} else {
  detailed_route -check_only -output_drc $report_dir/9_power_drc.rpt
}

# fill, which takes the threshold of its neighbours
filler_placement $fill_cells
global_connect
check_placement

write_db $result_dir/9_power.odb
write_def $result_dir/9_power.def
extract_layout 9_power
read_parasitics $result_dir/9_power.spef

# New routes can take the setup limit or the hold margin away. Threshold steps on the paths that miss are
# taken back then, which changes no wire, and the layout is written and checked again.
foreach scene $setup_scenes {
  dict set setup_floor [$scene name] [expr {min($power_setup_limit, [dict get $setup_start [$scene name]])}]
}
foreach scene [sta::scenes] {
  dict set hold_floor [$scene name] [expr {min($power_hold_limit, [dict get $hold_start [$scene name]])}]
}

# Removed buffers go back where the routed nets leave a load of theirs near the hold limit. The timer
# judged them without the merged nets' wires, and a routed wire can also change the slew at the load.
set hold_least [tcl::mathfunc::min {*}[dict values $hold_floor]]
set back {}
foreach record [lreverse $removed_buffers] {
  foreach iterm [lindex $record 6] {
    if {[get_property [sta::db_to_sta_pin $iterm] slack_min] < $hold_least + $power_restore_guard} {
      lappend back $record
      break
    }
  }
}
if {[llength $back]} {
  remove_fillers
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach record $back {
    restore_buffer $record
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach record $back {
    foreach name [lrange $record 4 5] {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc $report_dir/9_power_drc.rpt -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement
  write_db $result_dir/9_power.odb
  write_def $result_dir/9_power.def
  extract_layout 9_power
  read_parasitics $result_dir/9_power.spef
}
puts "power: [llength $back] buffers put back after routing"

if {[llength [misses]]} {
  set steps {}
  foreach inst $changeable {
    set now [[$inst getMaster] getName]
    set back [regsub {_[A-Z]+$} $now [regsub {^.*(_[A-Z]+)$} [dict get $original $inst] {\1}]]
    if {$back ne $now && [[ord::get_db] findMaster $back] ne "NULL"} {
      lappend steps [list $inst $back $now [lindex [cell_slack $inst] 0]]
    }
  }
  take_back $steps
  write_db $result_dir/9_power.odb
  write_def $result_dir/9_power.def
  detailed_route -check_only -output_drc $report_dir/9_power_drc.rpt
}

# netlist for the record, without fill and taps
set left_out {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend left_out [$master getName] }
  }
}
write_verilog -remove_cells $left_out $result_dir/9_power.v
report_slack_figures $report_dir/9_power_slack.txt
report_clock_figures $report_dir/9_power_clock.txt

# changes, one line a cell from its cell at the start to its cell now
set kinds {}
set out [open $report_dir/9_power_changes.txt w]
puts $out [format "%-60s %-26s %s" instance old_cell new_cell]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $changeable] {
  set old [dict get $original $inst]
  set new [[$inst getMaster] getName]
  if {$old eq $new} { continue }
  puts $out [format "%-60s %-26s %s" [$inst getName] $old $new]
  regexp {^(.*)_([A-Z]+)$} $old -> old_base old_tag
  regexp {^(.*)_([A-Z]+)$} $new -> new_base new_tag
  if {$old_base eq $new_base} {
    dict incr kinds "$old_tag to $new_tag"
  } elseif {$old_tag eq $new_tag} {
    dict incr kinds "smaller"
  } else {
    dict incr kinds "smaller, $old_tag to $new_tag"
  }
}
close $out

# before and after
set figures_after [layout_figures]
set lines [list "power with the default activity; the sign-off figure on the workload is the one that counts" \
  [format "%-28s %10s %10s" figure before after]]
dict for {name before} $figures_before {
  lappend lines [format "%-28s %10.1f %10.1f" $name $before [dict get $figures_after $name]]
}
foreach kind [lsort [dict keys $kinds]] {
  lappend lines [format "%-28s %10s %10d" "cells $kind" "" [dict get $kinds $kind]]
}
set out [open $report_dir/9_power_summary.txt w]
foreach line $lines {
  puts $out $line
  puts "power: $line"
}
close $out

# checks at the end, on the new parasitics
set file [open $report_dir/9_power_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
set antennas [check_antennas -report_file $report_dir/9_power_antenna.txt]
puts "power: $violations router violations, $antennas antenna violations"
set found {}
foreach scene $setup_scenes {
  if {[slack_ps $scene max] < $power_setup_limit} {
    lappend found [format "setup %.1f ps at %s is under %s ps" [slack_ps $scene max] [$scene name] $power_setup_limit]
  }
}
foreach scene [sta::scenes] {
  set floor [dict get $hold_floor [$scene name]]
  if {[slack_ps $scene min] < $floor} {
    lappend found [format "hold %.1f ps at %s is under %.1f ps" [slack_ps $scene min] [$scene name] $floor]
  }
}
foreach {kind count} [electrical_counts] {
  if {$count > [dict get $electrical_start $kind]} {
    lappend found "$count $kind violations, [dict get $electrical_start $kind] at the start"
  }
}
if {$violations} { lappend found "$violations router violations" }
if {$antennas > $antennas_start} { lappend found "$antennas antenna violations, $antennas_start at the start" }
if {[llength $found]} { fail [join $found {; }] }
puts "power: passed"
