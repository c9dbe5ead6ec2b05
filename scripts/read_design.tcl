source [file join [file dirname [info script]] .. flow settings.tcl]

proc check_fail {message} {
  puts "$::check_name FAIL: $message"
  exit 1
}

# inputs
if {![info exists corner]} { set corner $timing_corner }
set def_file $result_dir/7_final.def
if {[info exists ::env(DEF)]} { set def_file $::env(DEF) }
set spef_file $result_dir/7_final.spef
if {[info exists ::env(SPEF)]} { set spef_file $::env(SPEF) }
set work_dir $build_dir/owncheck
file mkdir $work_dir
foreach file [list $def_file $func_sdc] {
  if {![file exists $file]} { check_fail "missing $file" }
}

# one corner per session
define_corners $corner
foreach file [corner_libs $corner] {
  read_liberty -corner $corner $file
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# parasitics
# extraction needs routed wires, so a placed layout falls back to the placement estimate and fails the check
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[file exists $spef_file]} {
  read_spef $spef_file
  set parasitics "extracted, $spef_file"
  set extracted 1
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef_file $work_dir/[file rootname [file tail $def_file]]_$corner.spef
  write_spef $spef_file
  read_spef $spef_file
  set parasitics "extracted here, $spef_file"
  set extracted 1
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate, no routing in $def_file"
  set extracted 0
}
puts "design $def_file, corner $corner, parasitics $parasitics"
