set block [ord::get_db_block]

# chains as stitched
# Repair may have put buffers between a flop and the next one's scan input, and port buffers stand at
# either end, so each link is searched through buffers. The chains keep their first and last flops,
# whose links to the ports stay as they are.
proc next_in_chain {net out_net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set current [lindex $nets $index]
    if {$current eq $out_net} { return end }
    foreach iterm [$current getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set out_net [[$block findBTerm ${scan_out_port}\[$chain\]] getNet]
  set net [[$block findBTerm ${scan_in_port}\[$chain\]] getNet]
  set order {}
  while {[set next [next_in_chain $net $out_net]] ne "end"} {
    if {$next eq ""} { error "chain $chain ends at [$net getName] before $scan_out_port\[$chain\]" }
    lappend order $next
    set net [[$next findITerm QN] getNet]
  }
  lappend chains $order
}

# order by clock net
# A link between flops on one clock net has next to no skew and needs no hold buffer, while one
# between two nets needed a buffer in three links of ten in release 1.4. Each chain keeps its
# flops and visits them one clock net at a time, the nets in the order the chain first met them.
proc same_net_links {order} {
  set count 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    set before [[[lindex $order $index-1] findITerm CLK] getNet]
    if {$before eq [[[lindex $order $index] findITerm CLK] getNet]} { incr count }
  }
  return $count
}

set links_before 0
set links_after 0
set reordered {}
foreach order $chains {
  set groups {}
  foreach inst [lrange $order 1 end-1] {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }
  set new_order [list [lindex $order 0] {*}[concat {*}[dict values $groups]] [lindex $order end]]
  incr links_before [same_net_links $order]
  incr links_after [same_net_links $new_order]
  lappend reordered $new_order
}

# stitch again
# each scan input of the inner flops moves onto the previous flop's own output net, and buffers
# left without a load go
set old_nets {}
foreach order $reordered {
  foreach inst [lrange $order 1 end] {
    set iterm [$inst findITerm SI]
    dict set old_nets [$iterm getNet] 1
    $iterm disconnect
  }
  for {set index 1} {$index < [llength $order]} {incr index} {
    [[lindex $order $index] findITerm SI] connect [[[lindex $order $index-1] findITerm QN] getNet]
  }
}
set removed 0
set nets [dict keys $old_nets]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  set driver [$net getFirstOutput]
  if {$loads || [llength [$net getBTerms]] || $driver eq "NULL"} { continue }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} { continue }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend nets $input
  incr removed
}

set flops [llength [concat {*}$reordered]]
puts [format "scan reorder: %d flops, links within one clock net %d before and %d after, of %d, %d buffers left without a load removed" \
  $flops $links_before $links_after [expr {$flops - $scan_chains}] $removed]
set stream [open $report_dir/5_cts_scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  puts $stream "chain $chain [llength [lindex $reordered $chain]] ${scan_in_port}\[$chain\] ${scan_out_port}\[$chain\]"
  foreach inst [lindex $reordered $chain] { puts $stream "  [$inst getName]" }
}
close $stream
