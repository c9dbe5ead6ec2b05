source [file dirname [info script]]/settings.tcl

read_db $result_dir/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable] getNet]

# swap every flop for its scan twin
# scan_replace crashes on this kit, so the swap is made in the database and keeps each instance name
set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_.*)$} $master_name -> base suffix]} { continue }
  if {![dict exists $scan_map $base]} {
    if {[regexp {^DFF} $base]} { lappend missing "[$inst getName] ($master_name)" }
    continue
  }
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_map $base]$suffix]
  set scan_inst [odb::dbInst_create $block $twin ${name}__scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

puts "scan swap: $swapped flops replaced"
if {[llength $missing] > 0} {
  puts "flops without a scan twin: [llength $missing]"
  foreach item [lrange $missing 0 19] { puts "  $item" }
  error "every flop must be scanned"
}

# scan enable of the clock gates
# Gates that synthesis adds come with their scan enable tied low; in shift they must pass the
# clock, so each joins scan_en, and ties left without a load go. The gates of the RTL keep theirs,
# the SRAMs' on purpose tied low.
set joined 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match $inferred_gates [$inst getName]]} { continue }
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq $enable_net} { continue }
  $pin disconnect
  $pin connect $enable_net
  incr joined
  if {$net ne "NULL"} { dict set ties [$net getName] $net }
}
set removed 0
dict for {name net} $ties {
  set loads {}
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { lappend loads $iterm }
  }
  if {[llength $loads] > 0 || [llength [$net getBTerms]] > 0} { continue }
  foreach driver $drivers {
    if {![string match TIE* [[$driver getMaster] getName]]} { error "scan enable of a clock gate driven by [$driver getName]" }
    odb::dbInst_destroy $driver
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "scan enable: $joined clock gates joined to $scan_enable, $removed ties removed"
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match $inferred_gates [$inst getName]]
      && [[$inst findITerm SE] getNet] ne $enable_net} {
    error "clock gate [$inst getName] has its scan enable off $scan_enable"
  }
}

write_db $result_dir/2_scan.odb
write_def $result_dir/2_scan.def
