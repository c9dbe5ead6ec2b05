set flow_dir [file dirname [info script]]

# parasitics of a written layout, from its DEF
proc extract_layout {name} {
  set ::env(EXTRACT_DEF) $::result_dir/$name.def
  set ::env(EXTRACT_SPEF) $::result_dir/$name.spef
  exec {*}$::extractor $::flow_dir/extract.tcl > $::result_dir/${name}_extract.log 2>@1
}

# both modes, each with its own scenes
# The mission mode keeps the corners' own scenes. Shift gets a scene at each of its corners before its
# constraints are read, so that its port delays can find the mean clock arrival.
proc read_modes {} {
  set_mode func
  set_mode shift
  foreach corner $::shift_corners {
    define_scene ${corner}_shift -mode shift -liberty [corner_libs $corner]
  }
  set_mode func
  read_constraints
}

# constraints of both modes, with propagated clocks once the tree is built
proc read_constraints {} {
  read_sdc -mode func $::func_sdc
  read_sdc -mode shift $::shift_sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_mode shift
    set_propagated_clock [all_clocks]
    set_mode func
    set_propagated_clock [all_clocks]
  }
  if {$::port_budget_margin > 0 || $::port_hold_margin > 0} {
    tighten_ports shift $::shift_sdc
    tighten_ports func $::func_sdc
  }
}

# A configuration may time its ports' setup port_budget_margin ps tighter than their budgets. Sign-off takes as
# the ports' reference the register clock pin nearest the mean arrival with the parasitics read, and the pins
# whose midway arrival lies at the mean differ in their late arrival by a few ps; the flow picks its pin when
# the constraints are read, ahead of the parasitics, and it can lie earlier.
# The same pick moves the ports' hold: a configuration may also time it port_hold_margin ps tighter, as if
# every input arrived and every output were taken that much earlier.
if {![info exists port_budget_margin]} { set port_budget_margin 0 }
if {![info exists port_hold_margin]} { set port_hold_margin 0 }
proc tighten_ports {mode sdc} {
  set file [open $sdc]
  set lines [split [read $file] \n]
  close $file
  set_mode $mode
  set ::outside [at_mean_arrival core_clk]
  set count 0
  set hold_count 0
  foreach line $lines {
    if {![regexp {^\s*(set_input_delay|set_output_delay)\s+\{\*\}\$outside\s+-(max|min)\s+(\S+)\s+(.+)$} $line -> command \
        side budget ports]} {
      continue
    }
    if {$side eq "max" && $::port_budget_margin > 0} {
      uplevel #0 "$command {*}\$::outside -max [expr {$budget + $::port_budget_margin}] -add_delay $ports"
      incr count
    } elseif {$side eq "min" && $::port_hold_margin > 0} {
      uplevel #0 "$command {*}\$::outside -min [expr {$budget - $::port_hold_margin}] -add_delay $ports"
      incr hold_count
    }
  }
  if {$::port_budget_margin > 0 && !$count} { error "no port budget of $sdc to tighten" }
  if {$::port_hold_margin > 0 && !$hold_count} { error "no port hold budget of $sdc to tighten" }
  set_mode func
  if {$::port_budget_margin > 0} {
    puts "ports of mode $mode: $count budgets tightened by $::port_budget_margin ps"
  }
  if {$::port_hold_margin > 0} {
    puts "ports of mode $mode: $hold_count hold budgets tightened by $::port_hold_margin ps"
  }
}

# parasitics of every scene, from a file name with %s for the corner or one file for all
proc read_parasitics {pattern} {
  foreach scene [sta::scenes] {
    set corner [regsub {_shift$} [$scene name] {}]
    set file [format $pattern $corner]
    if {![file exists $file]} { error "no parasitics for [$scene name]: $file" }
    read_spef -corner [$scene name] $file
  }
  repick_ports
}

# A configuration may pick the port budgets' reference register again once parasitics are read or estimated
# (port_pick_after_parasitics), as sign-off picks it with its parasitics read: the port delays of both modes
# are set again from the constraints' own lines against the new pick, margins included. OpenSTA can neither
# replace nor unset a delay with a reference pin, so they stand beside those of the earlier picks and each
# port is timed against the tightest of them.
if {![info exists port_pick_after_parasitics]} { set port_pick_after_parasitics 0 }
proc reference_name {options} {
  set at [lsearch -exact $options -reference_pin]
  if {$at < 0} { return "none (ideal clock)" }
  return [get_full_name [lindex $options $at+1]]
}
proc repick_ports {} {
  if {!$::port_pick_after_parasitics || ![info exists ::clock_tree_built] || !$::clock_tree_built} { return }
  foreach {mode sdc} [list shift $::shift_sdc func $::func_sdc] {
    set file [open $sdc]
    set lines [split [read $file] \n]
    close $file
    set_mode $mode
    set before [reference_name [uplevel #0 {set outside}]]
    set ::outside [at_mean_arrival core_clk]
    set delays {}
    foreach line $lines {
      if {[regexp {^\s*(set_input_delay|set_output_delay)\s+\{\*\}\$outside\s+-(max|min)\s+(\S+)\s+(.+)$} $line -> \
          command side budget ports]} {
        lappend delays $command $side $budget $ports
      }
    }
    if {![llength $delays]} { error "no port delay against \$outside in $sdc" }
    foreach {command side budget ports} $delays {
      uplevel #0 "$command {*}\$::outside -$side $budget -add_delay $ports"
    }
    if {$::port_budget_margin > 0 || $::port_hold_margin > 0} { tighten_ports $mode $sdc }
    set_mode $mode
    puts "ports of mode $mode: [expr {[llength $delays] / 4}] budgets set again, reference $before -> [reference_name $::outside]"
  }
  set_mode func
}

# arrival of the rising clock edge at a pin, early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

proc largest_slew {pin corner} {
  with_output_to_variable text {report_slews -scenes $corner -digits 3 $pin}
  set largest 0.0
  foreach {- value} [regexp -all -inline {[-0-9.]+:([-0-9.]+)} $text] {
    set largest [expr {max($largest, $value)}]
  }
  return $largest
}

# Insertion delay, skew, port registers and clock slew at every sink: register and macro clock pins,
# clock gates aside. Arrivals are midway between early and late, as the port budgets count them, and
# the insertion delay is the latest late arrival. Returns the number of figures over their limits.
proc report_clock_figures {file_name} {
  set block [ord::get_db_block]
  set sinks {}
  set clock_pin_of {}
  foreach pin [all_registers -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst is_clock_gate]} { continue }
    set name [get_full_name $inst]
    set macro [[[$block findInst $name] getMaster] isBlock]
    lappend sinks [list $pin $name $macro]
    dict set clock_pin_of $name $pin
  }

  # registers on port paths
  set port_registers {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
    if {[get_property $pin is_port]} { continue }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $clock_pin_of $name]} { dict set port_registers $name 1 }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[get_property $pin is_port] || ![get_property $pin is_register_clock]} { continue }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $clock_pin_of $name]} { dict set port_registers $name 1 }
  }

  set out [open $file_name w]
  puts $out [format "%-6s %7s %9s %9s %9s %7s %9s %-s" corner sinks insertion earliest mean skew port_off "latest sink"]
  set misses 0
  foreach corner $::corners {
    set register_sum 0.0
    set register_count 0
    set earliest inf
    set latest -inf
    set insertion -inf
    set middles {}
    set unclocked {}
    foreach sink $sinks {
      lassign $sink pin name macro
      set times [clock_arrival $pin $corner]
      if {![llength $times]} {
        lappend unclocked $name
        continue
      }
      lassign $times early late
      set middle [expr {($early + $late) / 2.0}]
      dict set middles $name $middle
      if {!$macro} {
        set register_sum [expr {$register_sum + $middle}]
        incr register_count
      }
      if {$middle < $earliest} { set earliest $middle; set first $name }
      if {$middle > $latest} { set latest $middle; set last $name }
      set insertion [expr {max($insertion, $late)}]
    }
    if {!$register_count} {
      close $out
      error "no register clock pin has an arrival at $corner"
    }
    set mean [expr {$register_sum / $register_count}]
    set port_off 0.0
    set port_worst ""
    foreach name [dict keys $port_registers] {
      if {![dict exists $middles $name]} { continue }
      set off [expr {abs([dict get $middles $name] - $mean)}]
      if {$off > $port_off} { set port_off $off; set port_worst $name }
    }
    set skew [expr {$latest - $earliest}]
    if {[llength $unclocked]} {
      puts $out "$corner: no clock reaches [llength $unclocked] sinks, such as [lindex $unclocked 0]"
      puts "clock: no clock reaches [llength $unclocked] sinks at $corner, such as [lindex $unclocked 0]"
      incr misses
    }
    puts $out [format "%-6s %7d %9.1f %9.1f %9.1f %7.1f %9.1f %s" $corner [dict size $middles] \
      $insertion $earliest $mean $skew $port_off $last]
    puts $out [format "%-6s earliest sink %s, port register furthest from the mean %s" "" $first $port_worst]
    foreach {figure value limit} [list insertion $insertion $::insertion_limit skew $skew $::skew_limit \
        port_register $port_off $::port_register_limit] {
      if {$value > $limit} {
        puts [format "clock: %s %.1f ps at %s is over %s ps" $figure $value $corner $limit]
        incr misses
      }
    }
    puts [format "clock at %s: insertion %.1f ps, skew %.1f ps, port registers within %.1f ps of the mean (%d of them)" \
      $corner $insertion $skew $port_off [dict size $port_registers]]
  }

  # clock slew at the register clock pins
  set slew_worst 0.0
  set slew_pin ""
  foreach sink $sinks {
    lassign $sink pin name macro
    set slew [largest_slew $pin $::clock_slew_corner]
    if {$slew > $slew_worst} { set slew_worst $slew; set slew_pin [get_full_name $pin] }
  }
  puts $out [format "clock slew at %s: %.1f ps at %s" $::clock_slew_corner $slew_worst $slew_pin]
  puts [format "clock slew at %s: %.1f ps at %s" $::clock_slew_corner $slew_worst $slew_pin]
  if {$slew_worst > $::clock_slew_limit} {
    puts [format "clock: slew %.1f ps at %s is over %s ps" $slew_worst $::clock_slew_corner $::clock_slew_limit]
    incr misses
  }
  close $out
  return $misses
}

# worst setup and hold slack and total negative slack, corner by corner
proc report_slack_figures {file_name} {
  set out [open $file_name w]
  puts $out [format "%-9s %9s %11s %9s %11s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach scene [sta::scenes] {
    set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    set setup_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]
    set hold_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]
    set line [format "%-9s %9.1f %11.1f %9.1f %11.1f" [$scene name] $setup $setup_tns $hold $hold_tns]
    puts $out $line
    puts "slack $line"
  }
  close $out
}
