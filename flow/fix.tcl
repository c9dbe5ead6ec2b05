# Metal-only fix: the clamp of configuration field m (release 1.2) on release 1.1's routed layout.
# Ten spare cells are rewired in place of their tie, and three cells of the decoder take the new
# nets on four inputs. No cell is added, moved,
# resized or removed, and only the nets whose pins change are routed again.
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/timing.tcl

read_corners
read_db $fix_start.odb
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# nets of the decoder that the fix reads, with the cell and pin that drive each: names from
# release 1.1's layout, whose functions were found by simulating its netlist. A is "a configuration
# word leaves the head of the queue", code = in_data[31:16], v = in_data[15:0], q = config_m.
# All of them run on M4 and below, so that the fix changes no layer above M4.
set sources {
  _047169_ _086986_ Y   "not A"
  _028749_ _071128_ Y   "not code[0]"
  _042635_ _083455_ Y   "code[15:2] != 0"
  _028744_ _071123_ Y   "code[1]"
  _042628_ _083448_ Y   "v <= 7"
  _019539_ _062476_ Y   "q[0]"
  _009379_ {u_decoder.config_m[1]$_SDFFE_PP0P_} QN "not q[1]"
  _019540_ _062477_ Y   "q[2]"
}

# spare cells: instance, cell, function, pins and nets; the output nets are new. Cluster 12 is the
# nearest to the decoder's configuration logic; its three NAND2 and the OAI21 do not cover the five
# NAND functions, so one NAND2 comes from cluster 21, the next nearest.
set spares {
  spare_12_5  NOR2x1_ASAP7_75t_L  "A and code[0]"                 {A _047169_ B _028749_}  {Y fix_m_word_c0}
  spare_12_8  AOI21x1_ASAP7_75t_L "code[15:2] == 0, not code[1]"  {A1 _042635_ A2 _042635_ B _028744_}  {Y fix_code_zero_high}
  spare_12_2  NAND2x1_ASAP7_75t_L "no m word (hold)"              {A fix_m_word_c0 B fix_code_zero_high}  {Y fix_m_hold}
  spare_12_6  INVx1_ASAP7_75t_L   "m word (load)"                 {A fix_m_hold}  {Y fix_m_load}
  spare_12_3  NAND2x1_ASAP7_75t_L "q[1] or load"                  {A _009379_ B fix_m_hold}  {Y fix_m_keep_1}
  spare_12_7  INVx1_ASAP7_75t_L   "not q[0]"                      {A _019539_}  {Y fix_m_not_0}
  spare_12_4  NAND2x1_ASAP7_75t_L "q[0] or load"                  {A fix_m_not_0 B fix_m_hold}  {Y fix_m_keep_0}
  spare_12_9  OAI21x1_ASAP7_75t_L "not load or v > 7"             {A1 fix_m_load A2 fix_m_load B _042628_}  {Y fix_m_high_2}
  spare_12_10 XNOR2x1_ASAP7_75t_L "not q[2] (B stays tied low)"   {A _019540_}  {Y fix_m_not_2}
  spare_21_2  NAND2x1_ASAP7_75t_L "q[2] or load"                  {A fix_m_hold B fix_m_not_2}  {Y fix_m_keep_2}
}

# inputs of the decoder's next-state cells for config_m that move to the new nets, with
# L = load, I = the old load of a value in range (ld1_inr, unchanged), r = rst_n:
#   bits 0, 1 (AO33):  r & I & v[i]  |  r & !I & (q[i] | L)            a clamp sets both bits
#   bit 2 (AO221):     (!L | v > 7) & (q[2] | L)  |  v[2] & I  |  !r
set rewired {
  _087087_ AO33x2_ASAP7_75t_R  {B2 _019539_ fix_m_keep_0}
  _089784_ AO33x2_ASAP7_75t_R  {B2 _019895_ fix_m_keep_1}
  _087088_ AO221x1_ASAP7_75t_R {A1 _047241_ fix_m_high_2  A2 _019540_ fix_m_keep_2}
}

proc fail {message} {
  puts "fix: $message"
  exit 1
}

proc net_of {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { fail "no net $name" }
  return $net
}

proc iterm_of {block inst_name pin} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
  if {$inst eq "NULL"} { fail "no cell $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "no pin $inst_name/$pin" }
  return $iterm
}

# every name is checked against the start before anything changes
foreach {net_name driver pin function} $sources {
  set iterm [iterm_of $block $driver $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $net_name} { fail "$driver/$pin does not drive $net_name" }
}
foreach {name cell function inputs outputs} $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell} { fail "$name is not a spare $cell" }
  set cluster [lindex [split $name _] 1]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_tie_lo"} { fail "$name is in use" }
  }
}
foreach {name cell pins} $rewired {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell} { fail "$name is not a $cell" }
  foreach {pin old new} $pins {
    if {[[[iterm_of $block $name $pin] getNet] getName] ne $old} { fail "$name/$pin is not on $old" }
  }
}

read_parasitics $fix_start.spef
report_slack_figures $report_dir/9_fix_slack_before.txt

# state of every cell and every net's pins, to show what the fix changed
proc layout_state {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  set nets {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}
lassign [layout_state $block] cells_before nets_before

# the edit
global_route -start_incremental
set touched {}
foreach {name cell function inputs outputs} $spares {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  foreach {pin net_name} $inputs {
    set iterm [iterm_of $block $name $pin]
    set tie [$iterm getNet]
    dict set touched [$tie getName] 1
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
  }
}
foreach {name cell function inputs outputs} $spares {
  foreach {pin net_name} $outputs {
    if {[$block findNet $net_name] ne "NULL"} { fail "net $net_name exists" }
    odb::dbNet_create $block $net_name
  }
}
foreach {name cell function inputs outputs} $spares {
  foreach {pin net_name} [concat $inputs $outputs] {
    [iterm_of $block $name $pin] connect [net_of $block $net_name]
    dict set touched $net_name 1
  }
  [$block findInst $name] setDoNotTouch 1
  puts [format "fix: %-12s %-20s %-40s %s" $name $cell $function [concat $inputs $outputs]]
}
foreach {name cell pins} $rewired {
  foreach {pin old new} $pins {
    set iterm [iterm_of $block $name $pin]
    $iterm disconnect
    $iterm connect [net_of $block $new]
    dict set touched $old 1
    dict set touched $new 1
  }
  puts [format "fix: %-12s %-20s %s" $name $cell $pins]
}

# only the changed nets lose their wires and are routed again
set layers_before {}
foreach name [lsort [dict keys $touched]] {
  set wire [[net_of $block $name] getWire]
  if {$wire eq "NULL"} { continue }
  odb::dbWire_destroy $wire
}
puts "fix: [dict size $touched] nets to route: [lsort [dict keys $touched]]"
# OpenROAD has no command that gives one net its layers, so a hook of the router's own (FIX_ROUTING_HOOK)
# holds the changed nets to the fix's layers; without it they would climb to M7 over the decoder
set fix_nets [lsort [dict keys $touched]]
if {![info exists ::env(FIX_ROUTING_HOOK)]} { fail "no FIX_ROUTING_HOOK to hold the changed nets to $fix_bottom_layer-$fix_top_layer" }
source $::env(FIX_ROUTING_HOOK)
global_route -end_incremental
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -output_drc $report_dir/9_fix_drc.rpt -verbose 1

# nothing but the intended pins may have changed
lassign [layout_state $block] cells_after nets_after
if {$cells_after ne $cells_before} { fail "cells changed" }
set changed {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { lappend changed $name }
}
foreach name $changed {
  if {![dict exists $touched $name]} { fail "net $name changed outside the fix" }
}
puts "fix: [llength $changed] nets with new pins; cells unchanged"

# written ahead of extraction, which drops the router's patches
write_db $result_dir/9_fix.odb
write_def $result_dir/9_fix.def
extract_parasitics -ext_model_file $extraction_rules
write_spef $result_dir/9_fix.spef
read_parasitics $result_dir/9_fix.spef

# netlist for the record, without fill and taps
set left_out {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend left_out [$master getName] }
  }
}
write_verilog -remove_cells $left_out $result_dir/9_fix.v
report_slack_figures $report_dir/9_fix_slack.txt
report_clock_figures $report_dir/9_fix_clock.txt
set file [open $report_dir/9_fix_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "fix: $violations router violations"

# the power grid is release 1.1's, and so are its feed points, which the views read
foreach name {feeds.toml feed_pitch.txt} {
  file copy -force [file dirname $fix_start]/$name $result_dir/$name
}
