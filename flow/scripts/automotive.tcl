# Automotive-grade ECO of a routed level: hold under 10 ps of hold uncertainty and data-net
# slew under 120 ps (the SDC that the Makefile builds from the mode's SDC and the level's
# eco.sdc)
# It starts from the base revision's final database and extraction, copied in as start.odb
# and start.spef. The function, the macros' and tiles' places, the clock tree and the power
# grid stay as routed: the repairs only add buffers and resize cells off the clock network,
# at most automotive_budget of the start's standard cells together. Only new and resized cells
# move, in their legalization, and the changed nets are routed in sessions of their own
# (fix_route.tcl), which write fix.odb for the final stage.
source $::env(FLOW_DIR)/scripts/backend.tcl
source $::env(FLOW_DIR)/scripts/repair_procs.tcl
source $::env(FLOW_DIR)/settings/$design/eco.tcl
source $::env(FLOW_DIR)/settings/$design/fix.tcl
source $::env(FLOW_DIR)/settings/$design/automotive.tcl
load_routed start $out/start.spef
set block [ord::get_db_block]
report_stage automotive_before
report_worst_paths $out/automotive_before.paths.rpt 30
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/automotive_before.drv.rpt

# standard cells of the start, fill aside, and the budget
set start_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $fill_cells} { incr start_cells }
}
set budget [expr {int(floor($automotive_budget * $start_cells))}]
puts "automotive: $start_cells standard cells at the start, budget $budget added or resized"

# cells as routed: master, place and connections
proc cell_signature {inst} {
  set signature [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend signature [[$iterm getMTerm] getName] [$net getName] }
  }
  return $signature
}
remove_fillers
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [cell_signature $inst]
}

# A Vt swap without an incremental route in the session crashes in addDirtyNet.
global_route -start_incremental
estimate_parasitics -placement
read_routed_parasitics

# Registers and clock gates keep their masters in the repairs: a resized cell moves in its
# legalization and all its nets lose their wires, its clock net too, which the route then
# takes another way (run 46: 556 cells resized, the clock pins of ul_data[122] to [124] at
# 128.6 ps and hold -28.6 ps at FF into them). Their cell families are barred from the
# repairs' choices. (A dont-touch on the cells themselves stops the hold and slew repairs
# from putting a buffer before their pins, RSZ-3006.) The tree's buffers and inverters are
# not resized by the repairs; the check below fails the stage if one is.
set clock_families [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(BUF|INV|HB)} $master]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "CLOCK"} {
      if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_} $master -> family]} {
        flow_fail "automotive: no cell family in $master"
      }
      dict set clock_families $family 1
      break
    }
  }
}
foreach family [dict keys $clock_families] {
  set_dont_use [get_lib_cells */${family}x*]
}
puts "automotive: cell families on clock pins kept out of the repairs: [lsort [dict keys $clock_families]]"

# slew, with the test controls freed as in the eco stage
foreach port $placement_repair_test_controls { unset_case_analysis [get_ports $port] }
repair_design -slew_margin $automotive_slew_margin
foreach port $placement_repair_test_controls { set_case_analysis 0 [get_ports $port] }

# hold, then setup by Vt swaps alone
repair_timing -hold -hold_margin $automotive_hold_margin -setup_margin 0 \
  -max_utilization $max_utilization -max_buffer_percent $automotive_hold_buffer_percent
repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -skip_pin_swap \
  -max_utilization $max_utilization
report_stage automotive_repair
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/automotive_repair.drv.rpt

# The clock tree stays as routed: no new cell on a clock net, no resized cell that drives one,
# and no resized register or clock gate. The budget holds.
set changed [changed_cells $routed_cells]
set spent 0
set kinds [dict create]
dict for {inst kind} $changed {
  dict incr kinds $kind
  if {$kind ni {new resized}} continue
  incr spent
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      flow_fail "automotive: [$inst getName] ($kind) is on the clock net [$net getName]"
    }
  }
}
puts "automotive: repair changed $kinds, $spent of $budget added or resized"
if {$spent > $budget} { flow_fail "automotive: $spent cells added or resized, over the budget of $budget" }

# new and resized cells legalized with every other cell held where it is
set free [dict filter $changed script {inst kind} { expr {$kind in {new resized}} }]
legalize_free $free

set rerouted [dict create]
set changed [changed_cells $routed_cells]
set kinds [dict create]
dict for {inst kind} $changed { dict incr kinds $kind }
destroy_changed_wires $routed_cells $changed
puts "automotive: legalized, $kinds, [dict size $rerouted] nets to route again"
global_route -end_incremental
# The whole route keeps the clock nets' wires: the clock tree is frozen as routed, and a clock
# net routed again moves the skew.
if {$automotive_route_whole} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { destroy_wire $net }
  }
  puts "automotive: every signal wire but the clock nets' goes, [dict size $rerouted] nets to route again"
}
write_checkpoint fix_placed
# AUTOMOTIVE_NO_ROUTE=1 stops here, to judge a repair before its route.
if {[info exists ::env(AUTOMOTIVE_NO_ROUTE)]} { exit }
lassign [route_in_sessions $fix_access_rounds $fix_route_attempts] access_rounds retries ripped violations

set f [open $out/automotive.summary w]
puts $f "start_cells $start_cells"
puts $f "budget $budget"
puts $f "added_or_resized $spent"
puts $f "changed [dict size $changed]"
puts $f "nets_rerouted [expr {[dict size $rerouted] + $ripped}]"
puts $f "access_rounds $access_rounds"
puts $f "route_retries $retries"
puts $f "route_violations $violations"
close $f
puts [exec cat $out/automotive.summary]
