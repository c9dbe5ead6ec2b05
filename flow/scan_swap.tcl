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

write_db $result_dir/2_scan.odb
write_def $result_dir/2_scan.def
