set check_name CLOCK
set corner ss
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }
set insertion_limit 350.0
set skew_limit 80.0
set port_register_limit 30.0
source [file join [file dirname [info script]] read_design.tcl]

# sinks: register and SRAM clock pins, and clock gates for the record
# A clock gate's clock pin is a node of the tree ahead of its registers, and its enable is held
# by the gating check, so the gates are reported but left out of the skew.
# The spare flip-flops' clock pins are tied low by design, so they are left out once the tie is seen.
set sinks {}
set spares 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate]} { continue }
  if {[string match spare_* [get_full_name $cell]]} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1 || ![string match TIELO* [get_property [get_cells -of_objects $driver] ref_name]]} {
      check_fail "spare flop [get_full_name $cell] has a clock pin that no tie cell holds low"
    }
    incr spares
    continue
  }
  set kind register
  if {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} { set kind sram }
  dict set sinks [get_full_name $cell] [list $pin $kind]
}
foreach cell [get_cells -filter "is_clock_gate == 1" *] {
  set pin [get_pins -of_objects $cell -filter "is_clock == 1"]
  if {[llength $pin] != 1} { check_fail "clock gate [get_full_name $cell] has [llength $pin] clock pins" }
  dict set sinks [get_full_name $cell] [list $pin gate]
}
if {![dict size $sinks]} { check_fail "no clock sinks in $def_file" }

# arrival of the rising edge, midway between early and late so that the derate does not count as skew
set arrival {}
set late {}
set unclocked {}
dict for {name sink} $sinks {
  lassign $sink pin kind
  set early_time [get_property $pin arrival_min_rise]
  set late_time [get_property $pin arrival_max_rise]
  if {![string is double -strict $early_time] || ![string is double -strict $late_time]
      || abs($late_time) > 1e6} {
    lappend unclocked $name
    continue
  }
  dict set arrival $name [expr {($early_time + $late_time) / 2.0}]
  dict set late $name $late_time
}
if {[llength $unclocked]} {
  check_fail "[llength $unclocked] sinks see no clock, first [lindex $unclocked 0]"
}

# figures by kind of sink
foreach kind {register gate sram} {
  set times {}
  dict for {name sink} $sinks {
    if {[lindex $sink 1] eq $kind} { lappend times [dict get $arrival $name] }
  }
  if {[llength $times]} {
    puts [format "%-8s %6d sinks, arrival %7.1f to %7.1f ps" $kind [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  } else {
    puts [format "%-8s %6d sinks" $kind 0]
  }
}
puts "spare    $spares flip-flops with their clock tied low, left out"

set latest_name ""
set insertion -1e9
dict for {name time} $late {
  if {$time > $insertion} {
    set insertion $time
    set latest_name $name
  }
}
set times {}
dict for {name sink} $sinks {
  if {[lindex $sink 1] ne "gate"} { lappend times [dict get $arrival $name] }
}
set earliest [tcl::mathfunc::min {*}$times]
set skew [expr {[tcl::mathfunc::max {*}$times] - $earliest}]
puts [format "insertion %.1f ps at %s (latest late arrival), skew %.1f ps over %d register and SRAM clock pins" \
  $insertion $latest_name $skew [llength $times]]

# registers on port paths
# The scan ports are left out. scan_en reaches every scan flop, so its registers would be all of them, and
# the chains' first and last flops behind scan_in and scan_out are left out with it by the same name filter,
# although the functional constraints time those ports too (444 ps in, 555 ps out). Sign-off's clocks check
# judges the registers of every port path, these included, so this figure covers the registers of the
# in_*, out_* and core_rst_n ports alone.
set register_times {}
dict for {name sink} $sinks {
  if {[lindex $sink 1] eq "register"} { lappend register_times [dict get $arrival $name] }
}
set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
set port_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]]} { lappend port_inputs $port }
}
set port_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} { lappend port_outputs $port }
}
set port_registers {}
foreach pin [get_fanout -from $port_inputs -endpoints_only -flat] {
  if {[get_property $pin is_port]} { continue }
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $sinks $name] && [lindex [dict get $sinks $name] 1] eq "register"} { dict set port_registers $name 1 }
}
foreach pin [get_fanin -to $port_outputs -startpoints_only -flat] {
  if {[get_property $pin is_port]} { continue }
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $sinks $name] && [lindex [dict get $sinks $name] 1] eq "register"} { dict set port_registers $name 1 }
}
if {![dict size $port_registers]} { check_fail "no registers found on port paths" }
set worst_offset -1.0
set worst_name ""
set report [open $work_dir/clock_$corner.txt w]
puts $report [format "%-60s %9s %9s" "port register" arrival offset]
foreach name [lsort [dict keys $port_registers]] {
  set offset [expr {[dict get $arrival $name] - $mean}]
  puts $report [format "%-60s %9.1f %9.1f" $name [dict get $arrival $name] $offset]
  if {abs($offset) > $worst_offset} {
    set worst_offset [expr {abs($offset)}]
    set worst_name $name
  }
}
close $report
puts [format "port registers %d, mean register arrival %.1f ps, farthest %.1f ps from it at %s (list in %s)" \
  [dict size $port_registers] $mean $worst_offset $worst_name $work_dir/clock_$corner.txt]

# verdict
set misses {}
if {$insertion > $insertion_limit} { lappend misses "insertion over $insertion_limit ps" }
if {$skew > $skew_limit} { lappend misses "skew over $skew_limit ps" }
if {$worst_offset > $port_register_limit} { lappend misses "port register over $port_register_limit ps from the mean" }
if {!$extracted} { lappend misses "no extracted parasitics" }
set verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]
set detail [expr {[llength $misses] ? " ([join $misses {, }])" : ""}]
puts [format "CLOCK %s %s: insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f), port registers within %.1f ps of the mean (limit %.0f)%s" \
  $corner $verdict $insertion $insertion_limit $skew $skew_limit $worst_offset $port_register_limit $detail]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
