set block [ord::get_db_block]
set db [ord::get_db]

# cluster points
# farthest-point choice over the registers' places: each new cluster goes to the register farthest
# from every cluster so far, which bounds the largest distance to within twice the best possible
set registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lappend registers [list [$box xCenter] [$box yCenter]]
}
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set best -1
foreach point $registers {
  lassign $point x y
  set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
  if {$best < 0 || $distance < $best} { set best $distance; set first $point }
}
set points [list $first]
set nearest {}
foreach point $registers {
  lassign $point x y
  lappend nearest [expr {abs($x - [lindex $first 0]) + abs($y - [lindex $first 1])}]
}
while {[llength $points] < $spare_clusters} {
  set far 0
  set far_index 0
  set index 0
  foreach distance $nearest {
    if {$distance > $far} { set far $distance; set far_index $index }
    incr index
  }
  set chosen [lindex $registers $far_index]
  lappend points $chosen
  lassign $chosen cx cy
  set updated {}
  foreach point $registers distance $nearest {
    lassign $point x y
    lappend updated [expr {min($distance, abs($x - $cx) + abs($y - $cy))}]
  }
  set nearest $updated
}

# each cluster then moves to the Manhattan centre of the registers nearest to it, the middle of
# their spans along both diagonals
for {set round 0} {$round < $spare_rounds} {incr round} {
  set spans [lrepeat [llength $points] {}]
  foreach point $registers {
    lassign $point x y
    set best -1
    set index 0
    foreach centre $points {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$best < 0 || $distance < $best} { set best $distance; set owner $index }
      incr index
    }
    set u [expr {$x + $y}]
    set v [expr {$x - $y}]
    set span [lindex $spans $owner]
    if {![llength $span]} {
      set span [list $u $u $v $v]
    } else {
      lassign $span u0 u1 v0 v1
      set span [list [expr {min($u0, $u)}] [expr {max($u1, $u)}] [expr {min($v0, $v)}] [expr {max($v1, $v)}]]
    }
    lset spans $owner $span
  }
  set moved {}
  foreach span $spans centre $points {
    if {![llength $span]} { lappend moved $centre; continue }
    lassign $span u0 u1 v0 v1
    set u [expr {($u0 + $u1) / 2}]
    set v [expr {($v0 + $v1) / 2}]
    lappend moved [list [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]]
  }
  set points $moved
}
set nearest {}
foreach point $registers {
  lassign $point x y
  set best -1
  foreach centre $points {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$best < 0 || $distance < $best} { set best $distance }
  }
  lappend nearest $best
}

# clusters
# every input goes to the cluster's own tie cell, outputs stay open, and the flop is left off the
# scan chains, which are stitched before this step
set tie_master [$db findMaster $spare_tie_cell]
set spare_gates {}
set spare_area 0.0
set index 0
foreach point $points {
  lassign $point x y
  set prefix ${spare_prefix}${index}
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
  }
  set members [list $tie]
  set part 0
  foreach master_name $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no cell $master_name" }
    set inst [odb::dbInst_create $block $master ${prefix}_[incr part]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $tie_net }
    }
    lappend members $inst
  }
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isSequential]} { continue }
    lappend spare_gates [$inst getName]
  }
  incr index
}

# the flops stay free, since a dont_touch flop stops the tree builder
set_dont_touch [get_cells $spare_gates]
set_dont_touch [get_nets ${spare_prefix}*_tie_lo]
puts [format "spares: %d clusters of %d cells and a tie, %.1f um2, registers within %.1f um of a cluster" \
  $index [llength $spare_cells] $spare_area [ord::dbu_to_microns [tcl::mathfunc::max {*}$nearest]]]
