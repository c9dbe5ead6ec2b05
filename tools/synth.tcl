lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

# libraries at the slow corner
# LVT comes first because it sets the units and gives the flops, and the macros come last
set libraries {}
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "expected one $group $vt library at SS, found [llength $found]"
    }
    lappend libraries {*}$found
  }
}
foreach macro {fakeram7_256x32 fakeram7_256x256} {
  lappend libraries $lib_dir/$macro.lib
}
read_liberty {*}$libraries
set file [open $out_dir/libraries.txt w]
puts $file [join $libraries \n]
close $file

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/fakeram7_256x32.lef $lef_dir/fakeram7_256x256.lef]
flow_source $platform/setRC.tcl

# barred cells
# The platform's weak cells stay out as in layout. Scan flops are swapped in after the floorplan,
# DFFHQx4 and DFFLQx4 have no scan twin, and flops, latches and clock gates stay LVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# registers
# Registers keep their names and polarity so that the accumulate loop can be found and timed
# after layout and the RTL check of sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs core_rst_n
set_thread_count 8

# units
# Each unit is mapped on its own and flattened only when written, so that a change inside one
# unit leaves the cells of the others as they were; the border times come from a committed file
# of an earlier run, since the neighbours of a changed unit are built again as its times move.
set units {decoder sequencer history state_pipeline mac_array mac_unit reciprocal output_buffer}
set_keep_hierarchy -ports {*}$units
set borders [file join [file dirname [info script]] synth_borders.txt]
if {[info exists ::env(SYNTH_BORDERS)]} { set borders $::env(SYNTH_BORDERS) }

# clock gates on register banks of 16 bits or more that load through an enable
# The scan enable pin of each new gate is tied low here and joined to scan_en in layout.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 16 -free_trees

read_rtl -top csi_predictor {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# instantiated clock gates stay even where an enable turns out constant
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates

set border_options {}
if {[file exists $borders]} { set border_options [list -borders $borders] }
synthesize -effort high -content_names -stages $out_dir/stages {*}$border_options
report_borders > $out_dir/borders.txt

write_netlist -flat -paths $out_dir/csi_predictor.v
write_netlist $out_dir/units.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt

# threshold mix
set counts {LVT 0 SLVT 0 other 0}
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[string match *_ASAP7_75t_L $name]} {
    dict incr counts LVT
  } elseif {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts SLVT
  } else {
    dict incr counts other
  }
}
set total 0
foreach count [dict values $counts] {
  incr total $count
}
set file [open $out_dir/vt.txt w]
dict for {vt count} $counts {
  puts $file [format "%-6s %7d  %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
close $file
