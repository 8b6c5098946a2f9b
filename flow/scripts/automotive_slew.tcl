# Second slew repair of the automotive-grade ECO, on the routed and extracted result of
# automotive.tcl
# The first repair judges its new and changed nets on placement estimates, and the route can
# make more wire of them than the estimates held. Here each pin over the slew limit less
# automotive_route_slew_margin, read on the extraction of the routed database (start.odb and
# start.spef in this folder), gets a stronger driver: the cells of its driver's family and Vt
# flavour are tried in rising drive, each on the net's extracted wire, and the first that brings
# every pin of the net under that target is kept, if no pin in the design goes over the limit
# that was not and hold at FF stays at or above automotive_route_hold_margin (or at its value
# before, where that was lower). Where no size reaches the target, the one with the lowest slew
# is kept under the same conditions. A port, a cell on the clock network (frozen), a register or
# clock gate (its move would take its clock net's wire) is left and listed. The resized cells
# alone are legalized, their nets lose their wires and are routed again in sessions of their
# own (fix_route.tcl), which write fix.odb here; with nothing to resize, start.odb is copied.
# The cells added or resized here and in automotive.tcl (AUTOMOTIVE_SUMMARY) stay within the
# budget.
source $::env(FLOW_DIR)/scripts/backend.tcl
source $::env(FLOW_DIR)/scripts/repair_procs.tcl
source $::env(FLOW_DIR)/settings/$design/eco.tcl
source $::env(FLOW_DIR)/settings/$design/fix.tcl
source $::env(FLOW_DIR)/settings/$design/automotive.tcl
source $::env(FLOW_DIR)/settings/$design/automotive_slew.tcl
load_routed start $out/start.spef
set block [ord::get_db_block]
report_stage automotive_slew_before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/automotive_slew_before.drv.rpt

# the first repair's spending, from its summary
set spent_before ""
set f [open $::env(AUTOMOTIVE_SUMMARY)]
foreach line [split [read $f] \n] {
  if {[lindex $line 0] eq "added_or_resized"} { set spent_before [lindex $line 1] }
  if {[lindex $line 0] eq "budget"} { set budget [lindex $line 1] }
}
close $f
if {$spent_before eq "" || ![info exists budget]} {
  flow_fail "$::env(AUTOMOTIVE_SUMMARY) has no added_or_resized or budget line"
}

# the limit from the SDC, in ps: every pin of the design is held to it
set limit ""
foreach line [split [exec cat $::env(SDC)] \n] {
  if {[regexp {^\s*set_max_transition\s+([\d.]+)\s+\[current_design\]} $line -> value]} { set limit $value }
}
if {$limit eq ""} { flow_fail "no design-wide set_max_transition in $::env(SDC)" }
set target [expr {$limit * (1.0 - $automotive_route_slew_margin / 100.0)}]

# pins over the target: the SDC's limit lowered for the search, then set back
set_max_transition $target [current_design]
set over [slew_violators]
set_max_transition $limit [current_design]
puts "automotive_slew: [llength $over] pins over [format %.1f $target] ps (limit $limit ps)"

proc drive_of {master} {
  if {![regexp {^(.+?)x([0-9p]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> family drive fast flavour]} { return "" }
  return [list $family [string map {p .} $drive] $flavour]
}
# stronger cells of the master's family and flavour, weakest first
proc stronger_cells {master} {
  set mine [drive_of [$master getName]]
  if {$mine eq ""} { return {} }
  lassign $mine family drive flavour
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set theirs [drive_of [$other getName]]
      if {$theirs eq ""} continue
      lassign $theirs f d v
      if {$f eq $family && $v eq $flavour && $d > $drive && [$other getType] eq [$master getType]} {
        lappend found [list $d [$other getWidth] $other]
      }
    }
  }
  return [lmap entry [lsort -real -index 0 [lsort -integer -index 1 $found]] { lindex $entry 2 }]
}
proc net_slew {net} {
  set worst 0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
proc register_like {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "CLOCK"} { return 1 }
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# the database's net or cell of a name from the timer: the database holds some names with
# their brackets escaped (the top's return_data\[368\]$_DFFE_PP_) and others bare, so each
# form is tried
proc db_object {kind name} {
  set block [ord::get_db_block]
  set bare [string map {\\ {}} $name]
  foreach candidate [list $name $bare [string map {[ \\[ ] \\]} $bare]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} { return $object }
  }
  flow_fail "automotive_slew: no [string tolower $kind] $name in the database"
}

set resized [dict create]
set left {}
foreach name $over {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { lappend left "$name: not a cell pin"; continue }
  set net [get_nets -of_objects $pin]
  set dbnet [db_object Net [get_full_name $net]]
  if {[$dbnet getSigType] eq "CLOCK"} { lappend left "$name: clock net (frozen)"; continue }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} { lappend left "$name: driven by a port"; continue }
  set inst [db_object Inst [get_full_name [get_cells -of_objects $driver]]]
  if {[dict exists $resized $inst]} continue
  if {[[$inst getMaster] isBlock]} { lappend left "$name: driven by the block [$inst getName]"; continue }
  if {[register_like $inst]} {
    lappend left "$name: driven by [$inst getName] ([[$inst getMaster] getName]), on the clock network"
    continue
  }
  set master [$inst getMaster]
  set before [net_slew $net]
  set hold_before [sta::worst_slack -min]
  set count_before [sta::max_slew_violation_count]
  set best ""
  set best_slew $before
  foreach other [stronger_cells $master] {
    if {![$inst swapMaster $other]} continue
    set slew [net_slew $net]
    set ok [expr {[sta::max_slew_violation_count] <= $count_before &&
                  [sta::worst_slack -min] >= min($automotive_route_hold_margin, $hold_before)}]
    if {$ok && $slew < $best_slew} {
      set best $other
      set best_slew $slew
    }
    if {$ok && $slew <= $target} break
  }
  if {$best eq ""} {
    $inst swapMaster $master
    lappend left "$name: no stronger [$master getName] helps ([format %.1f $before] ps)"
    continue
  }
  $inst swapMaster $best
  dict set resized $inst [$master getName]
  puts [format "automotive_slew: %s %s to %s, %s %.1f to %.1f ps, hold %.1f to %.1f ps" [$inst getName] \
    [$master getName] [$best getName] $name $before $best_slew $hold_before [sta::worst_slack -min]]
}
foreach line $left { puts "automotive_slew: left: $line" }

set spent [expr {$spent_before + [dict size $resized]}]
puts "automotive_slew: [dict size $resized] cells resized, $spent of $budget added or resized in the revision"
if {$spent > $budget} { flow_fail "automotive_slew: $spent cells added or resized, over the budget of $budget" }
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/automotive_slew_repair.drv.rpt

set f [open $out/automotive_slew.summary w]
puts $f "pins_over_target [llength $over]"
puts $f "resized [dict size $resized]"
puts $f "left [llength $left]"
puts $f "added_or_resized $spent"
if {![dict size $resized]} {
  close $f
  file copy -force $out/start.odb $out/fix.odb
  exit
}

# The sizes are chosen on the extraction alone, as in the trim; the incremental global route
# then watches them being made again, so that the resized cells' nets get new guides. The
# resized cells are legalized with every other cell held, and their nets routed again.
dict for {inst master} $resized {
  set chosen [$inst getMaster]
  $inst swapMaster [[ord::get_db] findMaster $master]
  dict set resized $inst $chosen
}
remove_fillers
global_route -start_incremental
dict for {inst chosen} $resized { $inst swapMaster $chosen }
set rerouted [dict create]
legalize_free $resized
dict for {inst master} $resized {
  foreach iterm [$inst getITerms] { destroy_wire [$iterm getNet] }
}
global_route -end_incremental
puts "automotive_slew: [dict size $rerouted] nets to route again"
write_checkpoint fix_placed
# AUTOMOTIVE_NO_ROUTE=1 stops here, to judge the sizes before their route.
if {[info exists ::env(AUTOMOTIVE_NO_ROUTE)]} { exit }
lassign [route_in_sessions $fix_access_rounds $fix_route_attempts] access_rounds retries ripped violations
puts $f "nets_rerouted [expr {[dict size $rerouted] + $ripped}]"
puts $f "access_rounds $access_rounds"
puts $f "route_retries $retries"
puts $f "route_violations $violations"
close $f
puts [exec cat $out/automotive_slew.summary]
