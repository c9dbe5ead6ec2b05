set check_name "ACC LOOP"
set scope u_mac_array
if {[info exists ::env(ACC_SCOPE)]} { set scope $::env(ACC_SCOPE) }
source [file join [file dirname [info script]] read_design.tcl]

# accumulator registers, one group per accumulator of each mac_unit
set groups {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {![string match *${scope}* $name] || ![regexp {acc_(re|im)} $name]} { continue }
  regsub {\[[0-9]+\][^\[]*$} $name {} group
  dict lappend groups $group $cell
}
if {![dict size $groups]} { check_fail "no acc_re or acc_im registers under $scope in $def_file" }

# worst slack of each loop on its own
set worst_slack 1e9
set worst_group ""
set shallow_bits 0
set deep_bits {}
puts [format "%-50s %5s %10s %10s" accumulator bits "slack ps" "one deep"]
foreach group [lsort -dictionary [dict keys $groups]] {
  set cells [dict get $groups $group]
  set paths [find_timing_paths -from $cells -to $cells -path_delay max -group_path_count 1]
  if {![llength $paths]} { check_fail "no timed path from $group back to itself" }
  set slack [get_property [lindex $paths 0] slack]
  if {$slack < $worst_slack} {
    set worst_slack $slack
    set worst_group $group
  }

  # one register deep: the D pin sees the register's own clock pin among its startpoints
  set one_deep 0
  foreach cell $cells {
    set data_pin [get_pins -of_objects $cell -filter "name == D"]
    set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"]
    if {[llength $data_pin] != 1 || [llength $clock_pin] != 1} {
      check_fail "[get_full_name $cell] has no single D and clock pin"
    }
    set starts [lmap pin [get_fanin -to $data_pin -startpoints_only -flat] { get_full_name $pin }]
    if {[get_full_name $clock_pin] in $starts} {
      incr one_deep
    } else {
      lappend deep_bits [get_full_name $cell]
    }
  }
  incr shallow_bits $one_deep
  puts [format "%-50s %5d %10.1f %10s" $group [llength $cells] $slack "$one_deep/[llength $cells]"]
}
set report_file $work_dir/acc_loop.txt
report_checks -from [dict get $groups $worst_group] -to [dict get $groups $worst_group] -path_delay max \
  -fields {slew capacitance fanout} -digits 1 > $report_file

# the report's own lines, and a report without them fails
set report [open $report_file]
set text [read $report]
close $report
foreach label {Startpoint Endpoint "data arrival time" "data required time" slack} {
  set lines [lsearch -all -inline -regexp [split $text \n] "^\\s*(\\S.*\\s)?$label"]
  if {![llength $lines]} { check_fail "no '$label' line in $report_file" }
  puts [string trim [lindex $lines 0]]
}
puts "worst loop path in $report_file"

# verdict
set bits [llength [concat {*}[dict values $groups]]]
set misses {}
if {$worst_slack <= 0} { lappend misses "slack not positive" }
if {[llength $deep_bits]} { lappend misses "[llength $deep_bits] bits more than one register deep, first [lindex $deep_bits 0]" }
if {!$extracted} { lappend misses "no extracted parasitics" }
set verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]
set detail [expr {[llength $misses] ? " ([join $misses {, }])" : ""}]
puts [format "ACC LOOP %s: worst slack %.1f ps at %s (%s, 5%% OCV), %d accumulators, %d of %d bits one register deep%s" \
  $verdict $worst_slack $worst_group $corner [dict size $groups] $shallow_bits $bits $detail]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
