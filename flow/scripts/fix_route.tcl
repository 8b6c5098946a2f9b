# One step of the fix stage's route, in a session of its own on fix_placed.odb (fix.tcl runs it)
# FIX_STEP=access: pin_access; cells with a signal pin that has no preferred access point lose
#   wires (below), fix_placed.odb is written again and the session exits 2; none: exit 0.
# FIX_STEP=route: detailed_route and antenna repair, fix.odb, exit 0; a pin without access point
#   that stops the router (DRT-1231) is treated as in the access step, exit 2.
# The first time a cell is found it loses the wires of its nets other than clock nets (a clock
# net routed again whole moves the skew); each later time its clock net's too, and every cell
# within fix_access_reach um a time its signal nets'. Lines in fix_route.state tell fix.tcl
# and the next session what was done: "seen CELL", "ripped STEP NETS", "violations N".
source $::env(FLOW_DIR)/scripts/backend.tcl
source $::env(FLOW_DIR)/settings/$design/eco.tcl
source $::env(FLOW_DIR)/settings/$design/fix.tcl
set step $::env(FIX_STEP)
load_checkpoint fix_placed
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set state $out/fix_route.state

set seen [dict create]
if {[file exists $state]} {
  set f [open $state]
  foreach line [split [read $f] \n] {
    if {[lindex $line 0] eq "seen"} { dict incr seen [lindex $line 1] }
  }
  close $f
}

set ripped [dict create]
proc destroy_wire {net} {
  global ripped
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} return
  set wire [$net getWire]
  if {$wire eq "NULL"} return
  odb::dbWire_destroy $wire
  dict set ripped [$net getName] 1
}
proc destroy_cell_wires {inst clocks} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ($clocks || [$net getSigType] ne "CLOCK")} { destroy_wire $net }
  }
}
proc cells_near {inst reach} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach * $dbu}]
  set y0 [expr {[$box yMin] - $reach * $dbu}]
  set x1 [expr {[$box xMax] + $reach * $dbu}]
  set y1 [expr {[$box yMax] + $reach * $dbu}]
  set near {}
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set b [$other getBBox]
    if {[$b xMax] >= $x0 && [$b xMin] <= $x1 && [$b yMax] >= $y0 && [$b yMin] <= $y1} {
      lappend near $other
    }
  }
  return $near
}
# wires ripped up around the cells named, recorded, and fix_placed.odb written again
proc rip_around {names} {
  global block seen state ripped step fix_access_reach
  set f [open $state a]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { flow_fail "no cell $name" }
    set times [expr {[dict exists $seen $name] ? [dict get $seen $name] : 0}]
    if {$times == 0} {
      destroy_cell_wires $inst 0
    } else {
      destroy_cell_wires $inst 1
      foreach other [cells_near $inst [expr {$times * $fix_access_reach}]] {
        destroy_cell_wires $other 0
      }
    }
    puts $f [list seen $name]
  }
  puts $f [list ripped $step [dict size $ripped]]
  close $f
  puts "fix_route: $step: [dict size $ripped] nets lose their wires"
  write_checkpoint fix_placed
  exit 2
}

if {$step eq "access"} {
  pin_access
  set blocked [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[llength [$iterm getPrefAccessPoints]] == 0} {
        dict lappend blocked [$inst getName] [[$iterm getMTerm] getName]
      }
    }
  }
  puts "fix_route: access: [dict size $blocked] cells with a signal pin without access point"
  dict for {name pins} $blocked {
    set times [expr {[dict exists $seen $name] ? [dict get $seen $name] : 0}]
    puts "  $name $pins (found before: $times)"
  }
  if {[dict size $blocked] == 0} { exit 0 }
  rip_around [dict keys $blocked]
}

if {$step ne "route"} { flow_fail "FIX_STEP $step is neither access nor route" }
set route_args [list -droute_end_iter $route_end_iteration -verbose 1]
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $out/fix.drc.rpt {*}$route_args} message]
set log [utl::teeStringEnd]
if {$failed} {
  if {![regexp {Pin (\S+)/[^/ ]+ does not have access point} "$log $message" -> name]} {
    flow_fail "detailed_route: $message"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set name [string map {\\ {}} $name] }
  puts "fix_route: route: $name has a pin without access point (DRT-1231)"
  rip_around [list $name]
}
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $out/fix.drc.rpt {*}$route_args
}
check_antennas -report_file $out/fix.antenna.rpt
set violations [regexp -all -line {^\s*violation type:} [exec cat $out/fix.drc.rpt]]
set f [open $state a]
puts $f [list violations $violations]
close $f
if {![design_is_routed]} { flow_fail "unrouted nets remain" }
write_checkpoint fix
