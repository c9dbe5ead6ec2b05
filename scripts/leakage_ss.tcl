source [file join [file dirname [info script]] .. flow settings.tcl]

proc leakage_fail {message} {
  puts "LEAKAGE FAIL: $message"
  exit 1
}

# inputs
set corner ss
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }
set corner_temperature {ss 100 tt 25 ff 0}
set def_file $result_dir/$final_stage.def
if {[info exists ::env(DEF)]} { set def_file $::env(DEF) }
if {![info exists ::env(LEAKAGE_TSV)]} { leakage_fail "LEAKAGE_TSV names no output file" }
set table_file $::env(LEAKAGE_TSV)
set activity_file ""
if {[info exists ::env(ACTIVITY)]} { set activity_file $::env(ACTIVITY) }
foreach file [concat $def_file $activity_file [corner_libs $corner]] {
  if {![file exists $file]} { leakage_fail "missing $file" }
}

# library conditions
# The SRAM views are typical only, so their header is printed and left out of the check.
set volts [dict get $corner_volts $corner]
set temperature [dict get $corner_temperature $corner]
foreach file [corner_libs $corner] {
  set channel [open $file]
  if {[string match *.gz $file]} { zlib push gunzip $channel }
  set header [read $channel 8192]
  close $channel
  if {![regexp {nom_temperature\s*:\s*([-0-9.]+)} $header -> file_temperature]
      || ![regexp {nom_voltage\s*:\s*([-0-9.]+)} $header -> file_volts]} {
    leakage_fail "no nominal temperature or voltage in the header of $file"
  }
  puts [format "%-48s %6.2f V %5.1f C" [file tail $file] $file_volts $file_temperature]
  if {[lsearch -exact $macro_libs $file] >= 0} { continue }
  if {abs($file_volts - $volts) > 1e-6 || abs($file_temperature - $temperature) > 1e-6} {
    leakage_fail "[file tail $file] is characterized at $file_volts V $file_temperature C, not $volts V $temperature C"
  }
}

# design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach file [corner_libs $corner] {
  read_liberty $file
}
read_def $def_file

# state-dependent leakage follows the pin duties of the workload where they are given
if {$activity_file ne ""} {
  namespace eval ::so {}
  source $activity_file
}

# leakage by instance
set table [open $table_file w]
puts $table "instance\tcell\tleakage_w"
set count 0
set total 0.0
set physical 0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[$inst liberty_cell] eq "NULL"} {
    if {![regexp {^(FILLER|TAPCELL|DECAP)} $cell]} { leakage_fail "no Liberty cell for $cell" }
    set leakage 0.0
    incr physical
  } else {
    set leakage [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
  }
  puts $table "[string map {\\ {}} [get_full_name $inst]]\t$cell\t$leakage"
  set total [expr {$total + $leakage}]
  incr count
}
close $table
if {!$count} { leakage_fail "no instances in $def_file" }
puts [format "LEAKAGE %s %.2f V %.0f C: %d instances (%d without Liberty), %.4f mW, written to %s" \
  [string toupper $corner] $volts $temperature $count $physical [expr {$total * 1e3}] $table_file]
