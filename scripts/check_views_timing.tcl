source [file join [file dirname [info script]] .. flow settings.tcl]

# handed-over netlist, SPEF and constraints of one mode and corner, nothing else
foreach {name values} [list CORNER $corners MODE {func shift}] {
  if {![info exists ::env($name)] || $::env($name) ni $values} { error "views timing: set $name to one of $values" }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set view_dir $build_dir/views
if {[info exists ::env(VIEW_DIR)]} { set view_dir $::env(VIEW_DIR) }
set work_dir $view_dir/check
file mkdir $work_dir
set sdc $view_dir/${design}_${mode}_$corner.sdc
foreach file [list $view_dir/$design.v $view_dir/$design.spef $sdc] {
  if {![file exists $file]} { error "views timing: missing $file" }
}

foreach file [corner_libs $corner] {
  read_liberty $file
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $view_dir/$design.v
link_design $design
read_spef $view_dir/$design.spef
read_sdc $sdc

# port slacks
source [file dirname [info script]]/../flow/port_slacks.tcl
write_port_slacks $work_dir/ports_${mode}_$corner.txt

# parasitics of every net that has a load
# A net whose driver has no load is not routed and has no parasitics, so the unannotated drivers are
# split by load.
if {$mode ne "func"} { exit }
set block [ord::get_db_block]
set loaded 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] in {INPUT INOUT}} { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} { incr loads }
  }
  if {$loads} { incr loaded }
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  error "views timing: can't read the annotation report"
}
set bare {}
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} { continue }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  if {![llength $pin]} { error "views timing: unannotated driver $name is no pin or port" }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} { continue }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads} { lappend bare $name }
}
set spef_file [open $view_dir/$design.spef]
set spef_nets [regexp -all -line {^\*D_NET\s} [read $spef_file]]
close $spef_file
set file [open $work_dir/spef_$corner.txt w]
puts $file "loaded_nets $loaded"
puts $file "spef_nets $spef_nets"
puts $file "unannotated_drivers $unannotated"
puts $file "partially_annotated_drivers $partial"
puts $file "unannotated_with_load [llength $bare] $bare"
close $file
