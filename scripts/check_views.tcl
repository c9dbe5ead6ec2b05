set check_name VIEWS
source [file join [file dirname [info script]] .. flow settings.tcl]

proc check_fail {message} {
  puts "$::check_name FAIL: $message"
  exit 1
}

set view_dir $build_dir/views
if {[info exists ::env(VIEW_DIR)]} { set view_dir $::env(VIEW_DIR) }
set final $result_dir/$final_stage
if {[info exists ::env(FINAL_LAYOUT)]} { set final $::env(FINAL_LAYOUT) }
set work_dir $view_dir/check
file mkdir $work_dir
set misses {}
proc miss {message} {
  lappend ::misses $message
  puts "miss: $message"
}
proc read_text {file_name} {
  set file [open $file_name]
  set text [read $file]
  close $file
  return $text
}
set modes {func shift}

# handed-over files
set files [list $design.lef $design.v $design.spef $design.gds ${design}_feeds.toml]
foreach corner $corners {
  lappend files ${design}_$corner.lib
  foreach mode $modes {
    lappend files ${design}_${mode}_$corner.sdc
  }
}
foreach file $files {
  if {![file exists $view_dir/$file] || [file size $view_dir/$file] == 0} { miss "missing or empty $view_dir/$file" }
}
proc readable {file} {
  return [expr {[file exists $::view_dir/$file] && [file size $::view_dir/$file] > 0}]
}

# files that read other files
# Every file of the block in the views folder is scanned, listed or not, with its comments left out. The
# GDS is binary and holds no file names.
set repository [file normalize [file join [file dirname [info script]] ..]]
set outside_path "(^|\[^\\w.\])(/(opt|usr|home|work|var|tmp|root|etc|mnt|srv)/|[string map {. \\.} $repository]|(\\.\\.?/)?(constraints|flow|scripts|tools|build|rtl|sim|tb|tests|model|signoff|doc)/\\S)"
set scanned {}
foreach path [lsort [glob -nocomplain -type f -directory $view_dir $design*]] {
  set file [file tail $path]
  set extension [file extension $file]
  if {$extension eq ".gds"} { continue }
  set text [read_text $path]
  switch $extension {
    .sdc - .lef - .toml { regsub -all -line {^\s*#.*$} $text "" text }
    .lib - .v - .spef {}
    default {
      miss "$file is no kind of view that the check knows"
      continue
    }
  }
  set patterns [list $outside_path {`include\y} {\yinclude_file\s*\(} {^\s*INCLUDE\y}]
  if {$extension eq ".sdc"} {
    lappend patterns {(^|[\[;\{])\s*(source|open|exec|load|glob|file|package|include|read_\w+)\y}
  }
  set hits {}
  foreach pattern $patterns {
    set step [expr {[lindex [regexp -about $pattern] 0] + 1}]
    set matches [regexp -all -line -indices -inline $pattern $text]
    for {set index 0} {$index < min([llength $matches], 20 * $step)} {incr index $step} {
      set start [lindex $matches $index 0]
      dict set hits [expr {[regexp -all \n [string range $text 0 $start]] + 1}] 1
    }
  }
  set hits [lsort -integer [dict keys $hits]]
  if {[llength $hits]} {
    set first [lindex $hits 0]
    set more [expr {[llength $hits] > 1 ? " and [expr {[llength $hits] - 1}] more lines" : ""}]
    miss "$file reads a file outside the views at line $first$more: [string trim [lindex [split $text \n] $first-1]]"
  }
  lappend scanned $file
}
puts "outside reads: [llength $scanned] files scanned ([join $scanned {, }]), the GDS left out as binary"

# ports of the netlist
set ports {}
set port_ranges {}
if {[readable $design.v]} {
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
}
if {![dict size $ports]} { check_fail "no ports read from $view_dir/$design.v" }

# constraints as handed over
# Each file is run in a safe interpreter that knows only the SDC commands used here and records what they
# set, so a file that sources or opens anything, or uses another command, can't be read.
proc expand_ports {patterns} {
  set found {}
  foreach pattern $patterns {
    set matches [lsearch -all -inline -glob [dict keys $::ports] [string map {[ \\[ ] \\]} $pattern]]
    if {![llength $matches]} { error "get_ports $pattern matches nothing" }
    lappend found {*}$matches
  }
  return $found
}
proc sdc_command {name args} {
  upvar #0 sdc_record record
  set options {}
  set values {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {[regexp {^-(name|period|clock|lib_cell|pin|setup|hold)$} $word -> option]} {
      dict set options $option [lindex $args [incr index]]
    } elseif {[regexp {^-(\w+)$} $word -> option] && ![string is double -strict $word]} {
      dict set options $option 1
    } else {
      lappend values $word
    }
  }
  switch $name {
    get_ports { return [expand_ports [concat {*}$values]] }
    get_clocks {
      foreach clock [concat {*}$values] {
        if {![dict exists $record clocks $clock]} { error "get_clocks $clock matches nothing" }
      }
      return [concat {*}$values]
    }
    get_lib_cells { return [list lib_cells {*}[concat {*}$values]] }
    all_inputs {
      set found [dict keys [dict filter $::ports value input]]
      if {[dict exists $options no_clocks]} {
        foreach clock [dict keys [dict get $record clocks]] {
          set found [lsearch -all -inline -not -exact $found [dict get $record clocks $clock port]]
        }
      }
      return $found
    }
    all_outputs { return [dict keys [dict filter $::ports value output]] }
    create_clock {
      dict set record clocks [dict get $options name] [dict create port [lindex $values end] period [dict get $options period]]
    }
    set_clock_uncertainty {
      foreach side {setup hold} {
        if {[dict exists $options $side]} { dict set record uncertainty $side [dict get $options $side] }
      }
    }
    set_propagated_clock {
      foreach clock [lindex $values 0] { dict set record propagated $clock 1 }
    }
    set_case_analysis { foreach port [lindex $values 1] { dict set record cases $port [lindex $values 0] } }
    set_driving_cell {
      foreach port [lindex $values 0] { dict set record drivers $port [list [dict get $options lib_cell] [dict get $options pin]] }
    }
    set_load { foreach port [lindex $values 1] { dict set record loads $port [lindex $values 0] } }
    set_timing_derate {
      set side [expr {[dict exists $options early] ? "early" : "late"}]
      set kind [expr {[dict exists $options cell_delay] ? "cell_delay" : "net_delay"}]
      if {[llength $values] == 1} {
        dict set record derates $side $kind [lindex $values 0]
      } elseif {[lindex $values 1 0] eq "lib_cells"} {
        dict set record cell_derates [lrange [lindex $values 1] 1 end] $side [lindex $values 0]
      } else {
        error "set_timing_derate on [lindex $values 1]"
      }
    }
    set_input_delay - set_output_delay {
      foreach option [dict keys $options] {
        if {$option ni {clock max min}} { error "$name -$option" }
      }
      set direction [expr {$name eq "set_input_delay" ? "input" : "output"}]
      set sides [expr {[dict exists $options max] ? "max" : [dict exists $options min] ? "min" : "max min"}]
      foreach port [lindex $values 1] {
        if {[dict get $::ports $port] ne $direction} { error "$name on [dict get $::ports $port] port $port" }
        foreach side $sides {
          dict set record delays $port $side [list [dict get $options clock] [lindex $values 0]]
        }
      }
    }
  }
  return ""
}
proc read_constraints {file_name} {
  upvar #0 sdc_record record
  set record [dict create clocks {} propagated {} uncertainty {} cases {} drivers {} loads {} derates {} \
    cell_derates {} delays {}]
  set interp [interp create -safe]
  foreach name {get_ports get_clocks get_lib_cells all_inputs all_outputs create_clock set_clock_uncertainty
      set_propagated_clock set_case_analysis set_driving_cell set_load set_timing_derate set_input_delay
      set_output_delay} {
    interp alias $interp $name {} sdc_command $name
  }
  set status [catch {$interp eval [read_text $file_name]} message]
  interp delete $interp
  if {$status} { return -code error $message }
  return $record
}

set constraints {}
foreach corner $corners {
  foreach mode $modes {
    set file ${design}_${mode}_$corner.sdc
    if {![readable $file]} { continue }
    set lines [split [read_text $view_dir/$file] \n]
    set process [dict get $corner_process $corner]
    if {![regexp "^# $design, $mode mode, $process corner " [lindex $lines 0]]
        || ![regexp {^# generated by flow/views_sdc\.tcl } [lindex $lines 1]]} {
      miss "$file does not open with its mode, its corner and its generator"
    }
    if {[catch {read_constraints $view_dir/$file} record]} {
      miss "$file can't be read: $record"
      continue
    }
    if {[dict keys [dict get $record clocks]] ne "core_clk" || [dict get $record clocks core_clk port] ne "core_clk"} {
      miss "$file does not define core_clk alone, on its port"
      continue
    }
    if {![dict exists $record propagated core_clk]} { miss "$file leaves core_clk ideal, which its port delays do not allow" }
    dict for {port direction} $ports {
      if {$port eq "core_clk"} { continue }
      foreach side {max min} {
        if {![dict exists $record delays $port $side]} { miss "$file sets no -$side delay on $direction $port" }
      }
    }
    dict set constraints $mode $corner $record
  }
}
puts "constraints: [llength [concat {*}[lmap mode [dict keys $constraints] { dict keys [dict get $constraints $mode] }]]] of [expr {2 * [llength $corners]}] files read"

# port slacks of the final layout, as committed and as handed over
# flow/views_sdc.tcl times the committed constraints on the final layout, and check_views_timing.tcl
# the handed-over files alone. Resolving the mean arrival into numbers must not move any port slack.
proc read_port_slacks {file_name} {
  set slacks {}
  foreach line [split [string trim [read_text $file_name]] \n] {
    if {[string match #* $line]} { continue }
    if {[llength $line] != 4 || [lindex $line 1] ni {input output}} { error "can't read \"$line\" in $file_name" }
    lassign $line port direction setup hold
    foreach value [list $setup $hold] {
      if {$value ne "none" && ![string is double -strict $value]} { error "can't read \"$line\" in $file_name" }
    }
    dict set slacks $port [list $direction $setup $hold]
  }
  return $slacks
}
proc worst_of {slacks direction index} {
  set values {}
  dict for {port entry} $slacks {
    set value [lindex $entry $index]
    if {[lindex $entry 0] eq $direction && $value ne "none"} { lappend values $value }
  }
  if {![llength $values]} { return none }
  return [tcl::mathfunc::min {*}$values]
}
set slack_tolerance 0.5
set layout_slacks {}
foreach corner $corners {
  foreach mode $modes {
    set committed_file $view_dir/work/ports_committed_${mode}_$corner.txt
    set handed_file $work_dir/ports_${mode}_$corner.txt
    if {[catch {read_port_slacks $committed_file} committed] || [catch {read_port_slacks $handed_file} handed]} {
      miss "$mode at $corner: port slacks can't be read ([expr {[info exists handed] ? $handed : $committed}])"
      unset -nocomplain committed handed
      continue
    }
    dict set layout_slacks $mode $corner $handed
    set largest 0.0
    dict for {port direction} $ports {
      if {$port eq "core_clk"} { continue }
      if {![dict exists $committed $port] || ![dict exists $handed $port]} {
        miss "$mode at $corner: no slack of $port in both files"
        continue
      }
      foreach index {1 2} {
        set before [lindex [dict get $committed $port] $index]
        set after [lindex [dict get $handed $port] $index]
        if {$before eq "none" || $after eq "none"} {
          if {$before ne $after} { miss "$mode at $corner: $port is timed in one file only ($before, $after)" }
          continue
        }
        set largest [expr {max($largest, abs($after - $before))}]
      }
    }
    set figures {}
    foreach {direction index label} {input 1 {input setup} input 2 {input hold} output 1 {output setup} output 2 {output hold}} {
      lappend figures "$label [worst_of $committed $direction $index] / [worst_of $handed $direction $index]"
    }
    puts [format "port slacks %s %s, committed / handed over (ps): %s; largest port difference %.3f ps" \
      $mode $corner [join $figures ", "] $largest]
    if {$largest > $slack_tolerance} {
      miss [format "%s at %s: a port slack moves %.3f ps from the committed constraints" $mode $corner $largest]
    }
    unset committed handed
  }
}

# parasitics
foreach corner $corners {
  set file $work_dir/spef_$corner.txt
  if {![file exists $file]} {
    miss "no annotation count for $corner, $file missing"
    continue
  }
  set counts {}
  foreach line [split [string trim [read_text $file]] \n] {
    dict set counts [lindex $line 0] [lrange $line 1 end]
  }
  set absent {}
  foreach key {loaded_nets spef_nets unannotated_drivers partially_annotated_drivers unannotated_with_load} {
    if {![dict exists $counts $key]} { lappend absent $key }
  }
  if {[llength $absent]} {
    miss "no [join $absent {, }] in $file"
    continue
  }
  set bare [dict get $counts unannotated_with_load]
  puts [format "spef at %s: %d nets with a load, %d nets in the file, %d drivers without parasitics and no load, %d with a load, %d partly annotated" \
    $corner [dict get $counts loaded_nets] [dict get $counts spef_nets] \
    [expr {[dict get $counts unannotated_drivers] - [lindex $bare 0]}] [lindex $bare 0] [dict get $counts partially_annotated_drivers]]
  if {[lindex $bare 0] != 0} { miss "spef: [lindex $bare 0] drivers with a load have no parasitics, first [lindex $bare 1]" }
  if {[dict get $counts partially_annotated_drivers] != 0} { miss "spef: [dict get $counts partially_annotated_drivers] drivers are annotated in part" }
  if {[dict get $counts spef_nets] != [dict get $counts loaded_nets]} {
    miss "spef: [dict get $counts spef_nets] nets in the file against [dict get $counts loaded_nets] nets with a load in the netlist"
  }
}

# die of the final layout
set die {}
if {[file exists $final.def]} {
  set file [open $final.def]
  set units ""
  while {[gets $file line] >= 0} {
    regexp {^\s*UNITS DISTANCE MICRONS (\d+)\s*;} $line -> units
    if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $line -> x0 y0 x1 y1]} {
      if {$units ne ""} { set die [lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $units}}] }
      break
    }
  }
  close $file
}
if {![llength $die]} { miss "no die area read from $final.def" }

# abstract
set lef_pins {}
set supply_shapes {}
set outline {}
if {[readable $design.lef]} {
  read_lef $tech_lef
  read_lef $view_dir/$design.lef
  set master [[ord::get_db] findMaster $design]
}
if {![readable $design.lef] || $master eq "NULL"} {
  miss "no macro $design in $view_dir/$design.lef"
} else {
  if {[$master getType] ne "BLOCK"} { miss "macro class [$master getType], not BLOCK" }
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set outline [list 0.0 0.0 $width $height]
  if {[llength $die]} {
    lassign $die x0 y0 x1 y1
    if {abs(($x1 - $x0) - $width) > 0.0005 || abs(($y1 - $y0) - $height) > 0.0005} {
      miss [format "abstract outline %.3f x %.3f um, die %.3f x %.3f um" $width $height [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    }
  }

  # pins by edge and layer, as the floorplan places them
  set signal_layers {}
  for {set level 1} {$level <= 7} {incr level} {
    lappend signal_layers M$level
  }
  set edges {}
  foreach {edge patterns} [list west [concat $clock_port $reset_port $west_ports] east $east_ports south $south_ports] {
    foreach pattern $patterns {
      dict set edges $pattern $edge
    }
  }
  set edge_layers [dict create west $pin_hor_layer east $pin_hor_layer south $pin_ver_layer]
  set edge_counts {}
  set pin_layers {}
  set dbu_width [$master getWidth]
  set dbu_height [$master getHeight]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    set sides {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} { continue }
        dict set layers [$layer getName] 1
        if {[$mterm getSigType] in {POWER GROUND}} {
          lappend supply_shapes [list $name [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          continue
        }
        if {[$box xMin] == 0} { dict set sides west 1 }
        if {[$box xMax] == $dbu_width} { dict set sides east 1 }
        if {[$box yMin] == 0} { dict set sides south 1 }
        if {[$box yMax] == $dbu_height} { dict set sides north 1 }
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
        set expected ""
        dict for {pattern edge} $edges {
          if {[string match $pattern [regsub {\[\d+\]$} $name ""]]} { set expected $edge }
        }
        if {$expected eq ""} {
          miss "pin $name has no edge in the floorplan settings"
          continue
        }
        if {[dict keys $sides] ne $expected} { miss "pin $name touches {[dict keys $sides]}, not the $expected edge" }
        if {$layers ne [dict get $edge_layers $expected]} { miss "pin $name on {$layers}, not [dict get $edge_layers $expected]" }
        dict incr edge_counts $expected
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
  puts [format "abstract: %.3f x %.3f um against a die of %s um, %d pins (%d supply), %s, obstructions on {%s}" \
    $width $height [expr {[llength $die] ? [format "%.3f x %.3f" [expr {[lindex $die 2] - [lindex $die 0]}] [expr {[lindex $die 3] - [lindex $die 1]}]] : "unknown"}] \
    [dict size $lef_pins] [llength [lsearch -all -regexp [dict values $lef_pins] {POWER|GROUND}]] \
    [join [lmap edge {west east south} { format "%d %s on %s" [expr {[dict exists $edge_counts $edge] ? [dict get $edge_counts $edge] : 0}] $edge [dict get $edge_layers $edge] }] ", "] \
    [dict keys $obstructed]]
}

# layout
if {[readable $design.gds]} {
  set python python3
  if {[info exists ::env(PYTHON_EXE)]} { set python $::env(PYTHON_EXE) }
  if {[catch {exec $python [file join [file dirname [info script]] gds_outline.py] $view_dir/$design.gds} gds]} {
    miss "the GDS can't be read: $gds"
  } elseif {[llength [split $gds \n]] != 1 || [llength $gds] != 5} {
    set tops [lmap line [split $gds \n] { lindex $line 0 }]
    miss "the GDS has [llength $tops] top cells ([join [lrange $tops 0 2] {, }][expr {[llength $tops] > 3 ? ", ..." : ""}]), not $design alone"
  } else {
    lassign $gds top x0 y0 x1 y1
    puts [format "gds: top cell %s, %.3f x %.3f um from (%.3f, %.3f)" $top [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0]
    if {$top ne $design} { miss "the GDS top cell is $top, not $design" }
    if {[llength $outline]} {
      foreach value [list $x0 $y0 $x1 $y1] reference $outline {
        if {abs($value - $reference) > 0.0005} {
          miss [format "the GDS spans (%.3f, %.3f) to (%.3f, %.3f), the abstract (0, 0) to (%.3f, %.3f)" $x0 $y0 $x1 $y1 {*}[lrange $outline 2 3]]
          break
        }
      }
    }
  }
}

# feed points on the abstract's supply pins
if {[readable ${design}_feeds.toml]} {
  set feeds {}
  set settings {}
  set entry {}
  set in_table 0
  set lines [split [read_text $view_dir/${design}_feeds.toml] \n]
  if {![regexp {^# generated by flow/views\.tcl } [lindex $lines 0]]} { miss "${design}_feeds.toml does not name its generator" }
  lappend lines {[[feed]]}
  foreach line $lines {
    if {[regexp {^\s*(#.*)?$} $line]} { continue }
    if {$line eq {[[feed]]}} {
      if {[dict size $entry]} {
        if {[lsort [dict keys $entry]] ne {layer net x_um y_um}} {
          miss "a feed point of ${design}_feeds.toml has {[dict keys $entry]}"
        } else {
          lappend feeds $entry
        }
      }
      set entry {}
      set in_table 1
    } elseif {[regexp {^(\w+) = "(\w+)"$} $line -> key value] || [regexp {^(\w+) = ([\d.]+)$} $line -> key value]} {
      if {$in_table} { dict set entry $key $value } else { dict set settings $key $value }
    } else {
      miss "can't read \"$line\" in ${design}_feeds.toml"
    }
  }
  if {![dict exists $settings pitch_um]} { miss "${design}_feeds.toml gives no pitch_um" }
  set counts {}
  foreach entry $feeds {
    dict with entry {
      set inside 0
      foreach shape $supply_shapes {
        lassign $shape name layer_name sx0 sy0 sx1 sy1
        set x_dbu [ord::microns_to_dbu $x_um]
        set y_dbu [ord::microns_to_dbu $y_um]
        if {$name eq $net && $layer_name eq $layer && $x_dbu >= $sx0 && $x_dbu <= $sx1 && $y_dbu >= $sy0 && $y_dbu <= $sy1} {
          set inside 1
          break
        }
      }
      if {!$inside} { miss "feed point ($x_um, $y_um) of $net lies on no $layer shape of pin $net in the abstract" }
      dict incr counts $net
    }
  }
  foreach net {VDD VSS} {
    if {![dict exists $counts $net]} { miss "no feed point for $net" }
  }
  puts "feeds: [join [lmap net [dict keys $counts] { format "%d %s" [dict get $counts $net] $net }] {, }] points checked against the abstract's supply pins, pitch [expr {[dict exists $settings pitch_um] ? [dict get $settings pitch_um] : "unknown"}] um"
}

# pins of each timing view
foreach corner $corners {
  if {![readable ${design}_$corner.lib]} { continue }
  set text [read_text $view_dir/${design}_$corner.lib]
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
set timed_corners {}
foreach corner $corners {
  if {[readable ${design}_$corner.lib]} { lappend timed_corners $corner }
}
if {![llength $timed_corners]} {
  check_fail "[llength $misses] faults in $view_dir, and no timing view to read"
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

# the drivers that the constraints name are read from the kit at each corner
define_corners {*}$timed_corners
foreach corner $timed_corners {
  read_liberty -corner $corner $view_dir/${design}_$corner.lib
  foreach file [corner_libs $corner] {
    if {[string match *INVBUF_LVT* $file]} { read_liberty -corner $corner $file }
  }
}
read_lef [lindex $cell_lefs [lsearch $vt_tags L]]
read_verilog $work_dir/$top.v
link_design $top

# zero port budgets, so each slack gives the view's own check or arc
# The clock is propagated, as at a routed top. With an ideal clock the timer takes the view's clock tree
# delay off every arc and check.
# the period of the functional constraints, read from their create_clock; the figures below are the
# period less each slack, so they do not depend on it
set handle [open $func_sdc]
set sdc_text [read $handle]
close $handle
if {![regexp -line {^\s*create_clock\s.*-period\s+([0-9.]+)} $sdc_text -> period]} { check_fail "no create_clock period in $func_sdc" }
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
foreach corner $timed_corners {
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
set order [lsort -command {apply {{a b} { expr {[lsearch {ff tt ss} $a] - [lsearch {ff tt ss} $b]}}}} $timed_corners]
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

# port budgets on the views
# Each corner takes the port delays, loads, drivers, uncertainty and derates of its own func constraints.
# The views carry the block's on-chip variation in their checks and leave their delay arcs to the top's
# derates, as the layout's slacks count them. Every port slack must meet its budget and lie within
# view_tolerance of the same port's slack on the final layout.
set view_tolerance 2.0
set budget_slacks {}
foreach corner $order {
  if {![dict exists $constraints func $corner] || ![dict exists $layout_slacks func $corner]} {
    miss "budgets at $corner can't be timed, for want of the func constraints or the layout's port slacks"
    continue
  }
  set record [dict get $constraints func $corner]
  set_clock_uncertainty -setup [dict get $record uncertainty setup] [get_clocks core_clk]
  set_clock_uncertainty -hold [dict get $record uncertainty hold] [get_clocks core_clk]
  dict for {side kinds} [dict get $record derates] {
    dict for {kind value} $kinds {
      set_timing_derate -$side $value -$kind
    }
  }
  dict for {port driver} [dict get $record drivers] {
    set_driving_cell -lib_cell [lindex $driver 0] -pin [lindex $driver 1] [get_ports $port]
  }
  dict for {port load} [dict get $record loads] {
    set_load $load [get_ports $port]
  }
  dict for {port value} [dict get $record cases] {
    set_case_analysis $value [get_ports $port]
  }
  dict for {port sides} [dict get $record delays] {
    dict for {side delay} $sides {
      lassign $delay clock value
      if {[dict get $ports $port] eq "input"} {
        set_input_delay -clock $clock -$side $value [get_ports $port]
      } else {
        set_output_delay -clock $clock -$side $value [get_ports $port]
      }
    }
  }
  set layout [dict get $layout_slacks func $corner]
  set largest 0.0
  set largest_port ""
  set worst {}
  dict for {port direction} $ports {
    if {$port eq "core_clk" || $port in $unchecked_inputs} { continue }
    set option [expr {$direction eq "input" ? "from" : "to"}]
    foreach side {max min} index {1 2} label {setup hold} {
      set slack [path_slack $side $option $port $corner]
      set reference [lindex [dict get $layout $port] $index]
      if {$slack eq "" || $reference eq "none"} {
        miss "$port at $corner: no $label slack on the view or on the layout"
        continue
      }
      if {$slack < 0} { miss [format "%s at %s: %s slack %.1f ps on the %s view misses the budget" $port $corner $label $slack $corner] }
      if {abs($slack - $reference) > $largest} {
        set largest [expr {abs($slack - $reference)}]
        set largest_port "$port $label"
      }
      set key "$direction $label"
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} { dict set worst $key $slack }
    }
  }
  puts [format "budgets at %s on the view (ps): %s; largest difference from the layout %.1f ps (%s)" $corner \
    [join [lmap key [dict keys $worst] { format "%s %.1f" $key [dict get $worst $key] }] ", "] $largest $largest_port]
  if {$largest > $view_tolerance} {
    miss [format "%s at %s: the view's slack is %.1f ps off the layout's" $largest_port $corner $largest]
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
  if {![dict exists $figures $corner]} { continue }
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
puts "$check_name PASS: every view reads no other file, the constraints keep the layout's port slacks, and abstract, layout, netlist, parasitics, feeds and views at [join $order {, }] agree on [dict size $ports] port bits"
