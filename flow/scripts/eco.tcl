# Timing and slew ECO on the routed database, with the changed nets routed again
source $::env(FLOW_DIR)/scripts/backend.tcl
source $::env(FLOW_DIR)/settings/$design/eco.tcl
load_checkpoint_corners droute
set ::clock_tree_built 1
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# parasitics from the extraction session, since extraction here would rewrite the wires
proc read_routed_parasitics {} {
  global out
  foreach corner {SS FF} { read_spef -corner $corner $out/droute.spef }
}
set_layer_parasitics
read_routed_parasitics
read_constraints $::env(SDC)
report_stage eco_before
if {!$eco_repair} {
  report_worst_paths $out/eco.paths.rpt 30
  write_checkpoint eco
  exit
}

# cells as routed: master and connections
proc cell_signature {inst} {
  set signature [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend signature [[$iterm getMTerm] getName] [$net getName] }
  }
  return $signature
}
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [cell_signature $inst]
}

# A Vt swap without an incremental route in the session crashes in addDirtyNet.
global_route -start_incremental

# Setup first, by Vt swaps and sizing on the extracted wires: with estimates set, the resizer
# puts placement parasitics on every net of a swapped cell.
repair_timing -setup -setup_margin $eco_setup_margin -sequence [join $eco_setup_moves ,] \
  -skip_pin_swap -max_utilization $max_utilization

# Repairs that add cells need estimates for their new nets; the rest keep the extraction.
estimate_parasitics -placement
read_routed_parasitics

# The scan_en tree broke the slew limit on its routed wires, and the functional SDC holds it
# constant, which repair leaves alone. It is freed for this repair only.
foreach port $placement_repair_test_controls { unset_case_analysis [get_ports $port] }
repair_design -slew_margin $eco_slew_margin
foreach port $placement_repair_test_controls { set_case_analysis 0 [get_ports $port] }

repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 \
  -max_utilization $max_utilization -max_buffer_percent $eco_hold_buffer_percent
report_stage eco_repair

# new, resized and reconnected cells legalized with every routed cell held where it is
set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_cells $name] || [dict get $routed_cells $name] ne [cell_signature $inst]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
# A new cell that abutted a routed flop left its D pin without an access point (DRT-1231),
# so the moving cells keep a site clear on both sides.
set_placement_padding -global -left $placement_padding -right $placement_padding
detailed_placement -max_displacement $placement_max_displacement
foreach inst $held { $inst setPlacementStatus PLACED }
set_placement_padding -global -left 0 -right $placement_padding
if {[catch {check_placement -verbose} message]} { flow_fail "check_placement: $message" }
global_connect
check_supplies

# Every net on a changed cell loses its wire and is routed again.
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $rerouted [$net getName]]} continue
    dict set rerouted [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
puts "eco: [llength $changed] new, resized or reconnected cells, [dict size $rerouted] nets to route again"
global_route -end_incremental

# A routed net whose pin has lost its access point stops the router (DRT-1231). The nets of
# that pin's cell lose their wires too, and the route starts again.
proc route_changed_nets {route_args} {
  global out block
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $out/eco.drc.rpt {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    if {![regexp {Pin (\S+)/[^/ ]+ does not have access point} "$log $message" -> name]} { flow_fail "detailed_route: $message" }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
    if {$inst eq "NULL"} { flow_fail "detailed_route: no cell $name" }
    puts "eco: [$inst getName] has a pin without access point, its nets are routed again"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  flow_fail "detailed_route stopped on pin access five times"
}

set route_args [list -droute_end_iter $route_end_iteration -verbose 1]
route_changed_nets $route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $out/eco.drc.rpt {*}$route_args
}
check_antennas -report_file $out/eco.antenna.rpt

set violations [regexp -all -line {^\s*violation type:} [exec cat $out/eco.drc.rpt]]
set f [open $out/eco.summary w]
puts $f "eco_cells [llength $changed]"
puts $f "eco_nets [dict size $rerouted]"
puts $f "route_violations $violations"
close $f
puts "eco route violations: $violations"
if {![design_is_routed]} { flow_fail "unrouted nets remain" }
write_checkpoint eco
