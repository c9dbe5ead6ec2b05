# Setup endpoints of the functional mode at one corner, sorted into classes by where their worst path starts
# and ends: count, worst slack and total negative slack of each class below a slack threshold, and the worst
# path of each class.
# Inputs (environment): DEF, SPEF, FUNC_SDC (the period comes from the SDC), CORNER, CLASS_THRESHOLD (ps, endpoints
# below it are counted; default 0), CLASS_DIR (where the tables and paths go), CLASS_LIMIT (the most endpoints read).
# A missing input, an endpoint that fits no class or an empty path report fails the script.
set check_name "TIMING CLASSES"
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }
source [file join [file dirname [info script]] read_design.tcl]

set threshold 0.0
if {[info exists ::env(CLASS_THRESHOLD)]} { set threshold $::env(CLASS_THRESHOLD) }
set class_dir $work_dir/timing_classes
if {[info exists ::env(CLASS_DIR)]} { set class_dir $::env(CLASS_DIR) }
set limit 200000
if {[info exists ::env(CLASS_LIMIT)]} { set limit $::env(CLASS_LIMIT) }
file mkdir $class_dir
# a placed layout may be judged on the placement estimate, as when floorplans are compared
if {!$extracted && ![info exists ::env(CLASS_ESTIMATE)]} { check_fail "no extracted parasitics for $def_file" }

set period [get_property [get_clocks core_clk] period]
puts "period $period ps, corner $corner, endpoints with setup slack below $threshold ps"

# classes in the order that they are tried; each is a name and a test on the start and end names
# Start and end are instance names (or port names) with the pin cut off; macros are told by their master.
set classes {
  ports            "ports in or out"
  acc_loop         "accumulate loops (acc_re, acc_im back to themselves)"
  sram_read        "SRAM reads (a macro's read data to registers)"
  sram_write       "SRAM writes and addresses (registers to a macro's pins)"
  state_fanout     "state to the MAC units (state pipeline registers to the MAC array)"
  multiplier       "multipliers (operands to the four product registers)"
  mac_other        "other MAC datapath (sums, combine, narrowing)"
  mac_words        "MAC results to the word registers"
  mac_control      "MAC array control (counts, links, scalars)"
  decoder_state    "decoder queue to the state pipeline (configuration writes)"
  state_pipeline   "state pipeline (forget, renormalisation, update)"
  reciprocal       "reciprocal"
  decoder_seq      "decoder and sequencer"
  history          "history"
  output_buffer    "output buffer"
  clock_gate       "clock-gate enables"
  top              "registers of the top level (reset synchroniser)"
}
proc classify {start start_macro end end_macro end_pin} {
  if {$start eq "" || $end eq ""} { return ports }
  if {$end_pin eq "ENA" || [string match *clockgate* $end] || [string match *clock_gate* $end]} { return clock_gate }
  if {[regexp {u_mac\.acc_(re|im)\[} $end] && [regexp {u_mac\.acc_(re|im)\[} $start]} { return acc_loop }
  if {$start_macro} { return sram_read }
  if {$end_macro} { return sram_write }
  if {[string match u_state.* $start] && [string match u_mac_array.* $end]} { return state_fanout }
  if {[regexp {u_mac\.product_(rr|ri|ir|ii)\[} $end]} { return multiplier }
  if {[string match u_mac_array.g_unit* $end]} { return mac_other }
  if {[string match u_mac_array.g_word_depth* $end]} { return mac_words }
  if {[string match u_mac_array.* $end]} { return mac_control }
  if {[string match u_decoder.* $start] && [string match u_state.* $end]} { return decoder_state }
  if {[string match u_state.* $end]} { return state_pipeline }
  if {[string match u_reciprocal.* $end]} { return reciprocal }
  if {[string match u_decoder.* $end] || [string match u_sequencer.* $end]} { return decoder_seq }
  if {[string match u_history.* $end]} { return history }
  if {[string match u_output.* $end]} { return output_buffer }
  if {![string match u_* $end]} { return top }
  return ""
}

# one path an endpoint, the worst first
set paths [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max [expr {$threshold - 1e-6}] -sort_by_slack]
if {[llength $paths] >= $limit} { check_fail "more than $limit endpoints below $threshold ps: raise CLASS_LIMIT" }
set stats [dict create]
foreach {class title} $classes { dict set stats $class [dict create count 0 failing 0 worst 1e9 tns 0.0 path ""] }
set rows {}
foreach path $paths {
  set slack [get_property $path slack]
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set ends {}
  foreach pin [list $start_pin $end_pin] {
    set instance [get_cells -quiet -of_objects $pin]
    if {$instance eq "" || [get_property $pin is_port]} {
      lappend ends "" 0 [get_full_name $pin]
    } else {
      set master [get_property $instance ref_name]
      lappend ends [get_full_name $instance] [string match fakeram7_* $master] [get_property $pin lib_pin_name]
    }
  }
  lassign $ends start start_macro start_pin_name end end_macro end_pin_name
  set class [classify $start $start_macro $end $end_macro $end_pin_name]
  if {$class eq ""} { check_fail "no class for the path from [get_full_name $start_pin] to [get_full_name $end_pin]" }
  dict with stats $class {
    incr count
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
    if {$slack < $worst} {
      set worst $slack
      set path [list [get_full_name $start_pin] [get_full_name $end_pin]]
    }
  }
  lappend rows [format "%s\t%.1f\t%s\t%s" $class $slack [get_full_name $start_pin] [get_full_name $end_pin]]
}
set worst_all [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
# report_checks below frees the path objects
unset paths
set file [open $class_dir/endpoints.tsv w]
puts $file "# class, setup slack (ps), start, end: every endpoint below $threshold ps at $corner, period $period ps"
puts $file [join $rows \n]
close $file

# the table, worst class first
set order [lsort -real -index 1 [lmap {class title} $classes { list $class [dict get $stats $class worst] }]]
set table [open $class_dir/classes.txt w]
set header [format "%-15s %8s %8s %9s %10s  %s" class failing below worst TNS description]
puts $header
puts $table "# setup at $corner, functional mode, period $period ps, design $def_file, parasitics $parasitics"
puts $table "# by class: endpoints failing (slack below 0), endpoints below $threshold ps, worst slack and total negative slack in ps"
puts $table $header
set total 0
foreach item $order {
  set class [lindex $item 0]
  dict with stats $class {
    if {!$count} { continue }
    set line [format "%-15s %8d %8d %9.1f %10.1f  %s" $class $failing $count $worst $tns [dict get $classes $class]]
    puts $line
    puts $table $line
    incr total $count
    lassign $path from to
    set report $class_dir/path_$class.txt
    # a port's path ends have no pin object but the port
    set objects {}
    foreach name [list $from $to] {
      set object [get_pins -quiet $name]
      if {![llength $object]} { set object [get_ports -quiet $name] }
      if {![llength $object]} { check_fail "no pin or port $name" }
      lappend objects $object
    }
    report_checks -from [lindex $objects 0] -to [lindex $objects 1] -path_delay max -fields {slew capacitance fanout} \
      -digits 1 > $report
    set handle [open $report]
    set text [read $handle]
    close $handle
    if {![regexp {slack} $text]} { check_fail "empty path report for class $class ($from to $to)" }
  }
}
close $table
puts [format "TIMING CLASSES: %d endpoints below %.1f ps at %s, period %.0f ps, worst %s ps" \
  $total $threshold $corner $period $worst_all]
