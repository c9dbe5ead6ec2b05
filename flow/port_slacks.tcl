# worst setup and hold slack of every port, one line a port
proc worst_slack {port direction side} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach path [find_timing_paths $option $port -path_delay $side -group_path_count 1] {
    lappend slacks [get_property $path slack]
  }
  if {![llength $slacks]} { return none }
  return [format %.3f [tcl::mathfunc::min {*}$slacks]]
}

proc write_port_slacks {file_name} {
  set file [open $file_name w]
  puts $file "# port direction setup_slack_ps hold_slack_ps"
  foreach {direction ports} [list input [all_inputs -no_clocks] output [all_outputs]] {
    foreach port $ports {
      puts $file "[get_full_name $port] $direction [worst_slack $port $direction max] [worst_slack $port $direction min]"
    }
  }
  close $file
}
