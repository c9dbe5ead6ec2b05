set block [ord::get_db_block]

# scan flops by place
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} { continue }
  set box [$inst getBBox]
  lappend flops [list $inst [$box xCenter] [$box yCenter]]
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} { error "only $flop_count scan flops for $scan_chains chains" }

# chains by slice
# each chain takes an equal share of the flops sorted west to east, climbs the west half of its
# slice and comes back down the east half, so that it starts and ends on the south edge
set flops [lsort -integer -index 1 $flops]
set base [expr {$flop_count / $scan_chains}]
set extra [expr {$flop_count % $scan_chains}]
set first 0
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set slice [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length
  set half [expr {$length / 2}]
  set up [lsort -integer -index 2 [lrange $slice 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $slice $half end]]
  set order {}
  foreach item [concat $up $down] { lappend order [lindex $item 0] }
  lappend chains $order
}

# scan output ties
# the RTL drives scan_out low, so the tie and any buffer behind it are taken out first
proc drop_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
      error "[$net getName] is driven by [$inst getName], not by a tie"
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} { drop_driver $input }
      if {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} { odb::dbNet_destroy $input }
    }
  }
}

# stitch
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  lappend lengths [llength $order]

  set in_term [$block findBTerm ${scan_in_port}\[$chain\]]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block ${scan_in_port}\[$chain\]]
    $in_term connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $previous
    }
  }

  set out_term [$block findBTerm ${scan_out_port}\[$chain\]]
  set tied [$out_term getNet]
  if {$tied ne "NULL"} {
    drop_driver $tied
    $out_term disconnect
    if {[llength [$tied getITerms]] == 0} { odb::dbNet_destroy $tied }
  }
  $out_term connect $previous
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
puts [format "scan: %d flops in %d chains of %s, spread %.2f%%" $flop_count $scan_chains [join $lengths {, }] $spread]
if {$spread > $scan_balance_pct} { error "scan chains differ by more than $scan_balance_pct%" }
set stream [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  puts $stream "chain $chain [llength [lindex $chains $chain]] ${scan_in_port}\[$chain\] ${scan_out_port}\[$chain\]"
  foreach inst [lindex $chains $chain] { puts $stream "  [$inst getName]" }
}
close $stream
