set check_name "AREA SLACK"
set corner ss
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }
set area_dir build/area_report
if {[info exists ::env(AREA_DIR)]} { set area_dir $::env(AREA_DIR) }
set slack_margin 50.0
set hold_margin_ff 20.0

proc check_fail {message} {
  puts "$::check_name FAIL: $message"
  exit 1
}

# inputs
foreach name {DEF SPEF} {
  if {![info exists ::env($name)]} { check_fail "no $name given" }
  if {![file exists $::env($name)]} { check_fail "missing $::env($name)" }
  set ::env($name) [file normalize $::env($name)]
}
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set sdc [file join $project_dir constraints func.sdc]
if {[info exists ::env(FUNC_SDC)]} { set sdc $::env(FUNC_SDC) }
set ::env(FUNC_SDC) [file normalize $sdc]
set area_dir [file normalize $area_dir]
file mkdir $area_dir

# hold slack at FF of both modes from the earlier runs, the worse of the two where both time a buffer
set hold_ff {}
set delay_ff {}
if {$corner eq "ss"} {
  foreach hold_mode {func shift} {
    set hold_file $area_dir/hold_ff_$hold_mode.tsv
    if {![file exists $hold_file]} { check_fail "missing $hold_file (run at CORNER ff with the $hold_mode constraints first)" }
    set stream [open $hold_file]
    if {[gets $stream line] < 0 || $line ne "design\t$::env(DEF)"} { check_fail "$hold_file is not of $::env(DEF)" }
    set complete 0
    while {[gets $stream line] >= 0} {
      lassign [split $line \t] name slack delay
      if {$name eq "done"} {
        set complete 1
        break
      }
      if {$slack eq ""} { continue }
      if {![dict exists $hold_ff $name] || $slack < [dict get $hold_ff $name]} { dict set hold_ff $name $slack }
      if {$delay ne "" && (![dict exists $delay_ff $name] || $delay > [dict get $delay_ff $name])} { dict set delay_ff $name $delay }
    }
    close $stream
    if {!$complete} { check_fail "$hold_file has no done line" }
  }
}

# The design reader makes build/owncheck and the settings make the result folder, both relative to the
# working folder, so the script runs inside its own folder to leave the project's build/ untouched.
set ::env(PNR_DIR) $area_dir
cd $area_dir
source [file join $project_dir scripts read_design.tcl]
if {!$extracted} { check_fail "no extracted parasitics for $def_file" }
# a configuration's own functional constraints (func_fast.sdc) are of the func mode
set mode [lindex [split [file rootname [file tail $func_sdc]] _] 0]

proc ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} { return "" }
  return $value
}

# worst slack over the pins of a cell, empty where no path runs through it
proc cell_slack {cell property} {
  set worst ""
  foreach pin [get_pins -of_objects $cell] {
    set slack [ps [get_property $pin $property]]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
  }
  return $worst
}

proc cell_kind {name} {
  foreach prefix {clkbuf_macro clkbuf clkload} {
    if {[string match $prefix* $name]} { return "clock tree, $prefix*" }
  }
  if {[string match hold* $name]} { return "hold buffers" }
  foreach prefix {rebuffer split input output load_slew wire max_cap max_length} {
    if {[string match $prefix* $name]} { return "repair, $prefix*" }
  }
  if {[regexp {^((?:[^.\\]|\\.)*)\.} $name -> unit]} { return "logic, $unit" }
  return "logic, top level"
}

proc micron_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# cells in scope: logic off the clock network, no flop, clock gate, tie, spare, tap, fill or macro
set scope {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master getType] ne "CORE" || [$master isSequential]} { continue }
  if {[string match ICG* $master_name] || [string match TIE* $master_name]} { continue }
  if {[string match TAPCELL* $master_name] || [string match FILLER* $master_name]} { continue }
  if {[string match $spare_prefix* [$inst getName]]} { continue }
  set on_clock 0
  foreach pin [get_pins -of_objects $cell] {
    if {[sta::is_clock $pin]} {
      set on_clock 1
      break
    }
  }
  if {!$on_clock} { lappend scope $cell }
}
if {![llength $scope]} { check_fail "no cells in scope in $def_file" }
puts "$corner $mode: [llength $scope] cells off the clock network in scope"

# fast corner: hold slack of the buffers for the slow corner's run
if {$corner ne "ss"} {
  set hold_file $area_dir/hold_${corner}_$mode.tsv
  set stream [open $hold_file w]
  puts $stream "design\t$def_file"
  set count 0
  foreach cell $scope {
    set name [get_full_name $cell]
    set kind [cell_kind $name]
    if {$kind ne "hold buffers" && ![string match "repair,*" $kind]} { continue }
    set delay ""
    set master_name [get_property $cell ref_name]
    if {[string match BUF* $master_name] || [string match HB* $master_name]} {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      foreach edge {rise fall} {
        set start [ps [get_property $input arrival_min_$edge]]
        set end [ps [get_property $output arrival_min_$edge]]
        if {$start ne "" && $end ne "" && ($delay eq "" || $end - $start < $delay)} { set delay [expr {$end - $start}] }
      }
    }
    puts $stream "$name\t[cell_slack $cell slack_min]\t$delay"
    incr count
  }
  puts $stream "done\t$count"
  close $stream
  puts "$check_name DONE: hold slack of $count buffers at $corner in the $mode mode in $hold_file"
  exit 0
}

# Liberty max_capacitance of every output pin, in fF; the Tcl interface of the timer does not give it
set max_capacitance {}
foreach file [corner_libs $corner] {
  if {[lsearch -exact $macro_libs $file] >= 0} { continue }
  if {![file exists $file]} { check_fail "missing $file" }
  set stream [open $file rb]
  if {[file extension $file] eq ".gz"} { zlib push gunzip $stream }
  set lib_cell ""
  set lib_pin ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> lib_cell]} {
      set lib_pin ""
      continue
    }
    regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> lib_pin
    if {$lib_pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set max_capacitance $lib_cell/$lib_pin $value
    }
  }
  close $stream
}
if {![dict size $max_capacitance]} { check_fail "no max_capacitance read from the Liberty files of $corner" }

# drives of the same function and threshold for every master in scope, smallest first
# The timer keeps the equivalent cells of one library at a time, so they are made library by library.
set size_pattern {^(.+)x[0-9p]+[a-zA-Z]*(_[^_]+_[^_]+_[A-Z]+)$}
set masters_in_scope [lsort -unique [lmap cell $scope { get_property $cell ref_name }]]
set drives_of {}
foreach lib [get_libs *] {
  sta::make_equiv_cells $lib
  foreach master_name $masters_in_scope {
    set lib_cell [lindex [get_lib_cells -quiet [get_name $lib]/$master_name] 0]
    if {$lib_cell eq ""} { continue }
    set drives [list $master_name [micron_area [[ord::get_db] findMaster $master_name]]]
    if {![regexp $size_pattern $master_name -> family suffix]} {
      dict set drives_of $master_name $drives
      continue
    }

    # find_equiv_cells crashes the timer on a cell without equivalents, so it is asked only once
    # another drive of the same family is known to be equivalent
    set has_equivalent 0
    foreach other_cell [get_lib_cells -quiet [get_name $lib]/${family}x*$suffix] {
      if {[get_name $other_cell] ne $master_name && [sta::equiv_cells $lib_cell $other_cell]} { set has_equivalent 1 }
    }
    if {$has_equivalent} {
      foreach other_cell [sta::find_equiv_cells $lib_cell] {
        set other [get_name $other_cell]
        if {$other eq $master_name} { continue }
        if {![regexp $size_pattern $other -> other_family other_suffix]} { continue }
        if {$other_family ne $family || $other_suffix ne $suffix} { continue }
        set barred 0
        foreach pattern $dont_use_cells {
          if {[string match $pattern $other]} { set barred 1 }
        }
        set master [[ord::get_db] findMaster $other]
        if {$barred || $master eq "NULL"} { continue }
        lappend drives $other [micron_area $master]
      }
    }
    dict set drives_of $master_name [lsort -real -stride 2 -index 1 $drives]
  }
}
foreach master_name $masters_in_scope {
  if {![dict exists $drives_of $master_name]} { check_fail "no Liberty cell for $master_name" }
}

# smallest of them whose max_capacitance covers the present load of each output
set scene [sta::cmd_scene]
proc smallest_drive {cell master_name} {
  set loads {}
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    set load 0.0
    # an output that drives nothing, such as an unused full-adder carry, comes back as NULL
    if {$net ne "" && $net ne "NULL"} { set load [expr {1e15 * [$net capacitance $::scene max]}] }
    lappend loads [get_property $pin lib_pin_name] $load
  }
  foreach {other area} [dict get $::drives_of $master_name] {
    set covers 1
    foreach {lib_pin load} $loads {
      if {[dict exists $::max_capacitance $other/$lib_pin] && [dict get $::max_capacitance $other/$lib_pin] < $load} {
        set covers 0
      }
    }
    if {$covers} { return $other }
  }
  return $master_name
}

proc add {table_name kind field amount} {
  upvar #0 $table_name table
  if {![dict exists $table $kind $field]} { dict set table $kind $field 0 }
  dict set table $kind $field [expr {[dict get $table $kind $field] + $amount}]
}

# each cell in scope: setup slack, kind, smallest adequate drive
set sizing {}
set buffer_rows {}
foreach cell $scope {
  set name [get_full_name $cell]
  set kind [cell_kind $name]
  set master_name [get_property $cell ref_name]
  set area [micron_area [[ord::get_db] findMaster $master_name]]
  set setup [cell_slack $cell slack_max]
  set smallest_area $area
  if {$setup ne "" && $setup > $slack_margin} {
    set smallest_area [micron_area [[ord::get_db] findMaster [smallest_drive $cell $master_name]]]
  }
  foreach group [list $kind all] {
    foreach field {cells untimed slack oversized saving} { add sizing $group $field 0 }
    add sizing $group cells 1
    if {$setup eq ""} {
      add sizing $group untimed 1
    } elseif {$setup > $slack_margin} {
      add sizing $group slack 1
    }
    if {$smallest_area < $area} {
      add sizing $group oversized 1
      add sizing $group saving [expr {$area - $smallest_area}]
    }
  }
  if {$setup eq "" || $setup <= $slack_margin} { continue }

  # buffers that hold could do without
  if {$kind ne "hold buffers" && ![string match "repair,*" $kind]} { continue }
  if {![string match BUF* $master_name] && ![string match HB* $master_name]} { continue }
  set hold [expr {[dict exists $hold_ff $name] ? [dict get $hold_ff $name] : ""}]
  set delay [expr {[dict exists $delay_ff $name] ? [dict get $delay_ff $name] : ""}]
  lappend buffer_rows [list $kind $name $master_name $area $setup $hold $delay]
}

# downsizing by kind
set report_file $area_dir/area_slack.txt
set stream [open $report_file w]
puts $stream "design $def_file"
puts $stream "parasitics $spef_file, corner $corner, $mode constraints, hold from ff in both modes"
puts $stream ""
puts $stream "cells with setup slack over $slack_margin ps above the smallest drive of the same function and threshold"
puts $stream "whose Liberty max_capacitance covers the present load (dont_use cells left out)"
set format "%-26s %7s %8s %8s %10s %11s"
puts $stream [format $format kind cells untimed "over 50" oversized "saving um2"]
foreach kind [concat [lsort [lsearch -all -inline -not -exact [dict keys $sizing] all]] all] {
  dict with sizing $kind {
    puts $stream [format $format $kind $cells $untimed $slack $oversized [format %.2f $saving]]
  }
}
puts $stream "untimed: no setup path through the cell in the $mode mode"
puts $stream ""

# buffers that hold could do without
set buffer_file $area_dir/area_slack_buffers.tsv
set listing [open $buffer_file w]
puts $listing "kind\tinstance\tmaster\tarea um2\tsetup $corner ps\thold ff ps\tdelay ff ps"
set removal {}
set fields {count removable removable_area alone alone_area untimed untimed_area}
foreach row [lsort -index 1 $buffer_rows] {
  lassign $row kind name master_name area setup hold delay
  puts $listing [join $row \t]
  foreach group [list $kind all] {
    foreach field $fields { add removal $group $field 0 }
    add removal $group count 1
    if {$hold eq ""} {
      add removal $group untimed 1
      add removal $group untimed_area $area
      continue
    }
    if {$hold > $hold_margin_ff} {
      add removal $group removable 1
      add removal $group removable_area $area
    }
    if {$delay ne "" && $hold - $delay > $hold_margin_ff} {
      add removal $group alone 1
      add removal $group alone_area $area
    }
  }
}
close $listing
puts $stream "buffers with setup slack over $slack_margin ps, by their worst hold slack at ff (func and shift)"
set format "%-26s %8s %10s %9s %9s %9s %8s %9s"
puts $stream [format $format kind "over 50" removable "um2" "less own" "um2" "no hold" "um2"]
if {![dict exists $removal all]} {
  foreach field $fields { add removal all $field 0 }
}
foreach kind [concat [lsort [lsearch -all -inline -not -exact [dict keys $removal] all]] all] {
  dict with removal $kind {
    puts $stream [format $format $kind $count $removable [format %.2f $removable_area] $alone [format %.2f $alone_area] \
      $untimed [format %.2f $untimed_area]]
  }
}
puts $stream "removable: hold slack at ff over $hold_margin_ff ps; less own: still over $hold_margin_ff ps less the buffer's own delay at ff;"
puts $stream "no hold: no hold path through it at ff in either mode; buffers of one chain share their slack, so each is judged alone"
puts $stream "every buffer in $buffer_file"
set done [format "AREA SLACK DONE: %d cells to downsize, %.2f um2; %d buffers removable, %.2f um2" \
  [dict get $sizing all oversized] [dict get $sizing all saving] [dict get $removal all removable] \
  [dict get $removal all removable_area]]
puts $stream $done
close $stream
puts $done
