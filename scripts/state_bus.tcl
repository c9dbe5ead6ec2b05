# Wire of the nets that reach the state memories' macro pins, by pin kind: nets, half-perimeter of the pins
# and routed length where the layout is routed. Inputs (environment): DEF, STATE_BUS_OUT (the table).
set check_name "STATE BUS"
source [file join [file dirname [info script]] .. flow settings.tcl]

proc check_fail {message} {
  puts "$::check_name FAIL: $message"
  exit 1
}

if {![info exists ::env(DEF)] || ![file exists $::env(DEF)]} { check_fail "set DEF to a layout" }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# nets by the macro pin they reach: read data, write data, address and control, clock
set kinds {read rd_out* write wd_in* address {addr_in* we_in ce_in} clock clk}
set totals [dict create]
foreach {kind patterns} $kinds { dict set totals $kind [dict create nets 0 hpwl 0 routed 0 unrouted 0] }
set seen [dict create]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_state.* [$inst getName]]} { continue }
  incr macros
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $seen [$net getName]]} { continue }
    set pin [[$iterm getMTerm] getName]
    set kind ""
    foreach {name patterns} $kinds {
      foreach pattern $patterns {
        if {[string match $pattern $pin]} { set kind $name }
      }
    }
    if {$kind eq ""} { check_fail "pin $pin of [$inst getName] fits no kind" }
    dict set seen [$net getName] 1

    # half-perimeter over every pin of the net
    set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
    foreach other [$net getITerms] {
      set box [$other getBBox]
      set x0 [expr {min($x0, ([$box xMin] + [$box xMax]) / 2)}]
      set x1 [expr {max($x1, ([$box xMin] + [$box xMax]) / 2)}]
      set y0 [expr {min($y0, ([$box yMin] + [$box yMax]) / 2)}]
      set y1 [expr {max($y1, ([$box yMin] + [$box yMax]) / 2)}]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
    }
    dict with totals $kind {
      incr nets
      set hpwl [expr {$hpwl + ($x1 - $x0) + ($y1 - $y0)}]
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        incr unrouted
      } else {
        set routed [expr {$routed + [$wire getLength]}]
      }
    }
  }
}
if {$macros == 0} { check_fail "no state memory macro in $::env(DEF)" }

set lines [list [format "# %s, %d state macros" $::env(DEF) $macros] [format "%-8s %6s %12s %12s %9s" kind nets "hpwl um" "routed um" unrouted]]
set all [dict create nets 0 hpwl 0 routed 0 unrouted 0]
foreach {kind patterns} $kinds {
  dict with totals $kind {
    lappend lines [format "%-8s %6d %12.1f %12.1f %9d" $kind $nets [ord::dbu_to_microns $hpwl] [ord::dbu_to_microns $routed] $unrouted]
    foreach key {nets hpwl routed unrouted} { dict incr all $key [set $key] }
  }
}
dict with all {
  lappend lines [format "%-8s %6d %12.1f %12.1f %9d" total $nets [ord::dbu_to_microns $hpwl] [ord::dbu_to_microns $routed] $unrouted]
}
puts [join $lines \n]
if {[info exists ::env(STATE_BUS_OUT)]} {
  set file [open $::env(STATE_BUS_OUT) w]
  puts $file [join $lines \n]
  close $file
}
puts "STATE BUS DONE"
