# Global route, with setup repaired on its parasitics at SS
source $::env(FLOW_DIR)/scripts/backend.tcl
load_checkpoint hold
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_layer_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

pin_access

# An overflow stops the stage, with the congestion report kept for the picture.
set iterations [expr {[info exists route_congestion_iterations] ? $route_congestion_iterations : 30}]
global_route -congestion_iterations $iterations -congestion_report_file $out/groute.congestion.rpt \
  -critical_nets_percentage 10
estimate_parasitics -global_routing
report_stage groute_before_repair

# repair on routed estimates, then the changed nets routed again
# Inside an incremental route the resizer times the nets it changed on placement estimates,
# so run 15's repair reached -31.5 ps by its own count and -88.4 ps once those nets were
# routed. Rounds repeat on the new routes while setup still misses.
set_placement_padding -global -right $placement_padding
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  global_route -start_incremental
  if {$round == 1 && (![info exists route_repair_design] || $route_repair_design)} {
    repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  }
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns $route_repair_tns \
    -sequence [join $route_repair_moves ,] -max_utilization $max_utilization
  detailed_placement -max_displacement $placement_max_displacement
  if {[catch {check_placement -verbose} message]} { flow_fail "check_placement: $message" }
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  set slack [sta::worst_slack -max]
  puts [format "route repair round %d: WNS %.1f ps" $round $slack]
  if {$slack >= 0} break
}

# The incremental routes run few congestion passes and overflowed in run 22's second round,
# so the repaired placement is routed again in full.
global_route -congestion_iterations $iterations -congestion_report_file $out/groute.congestion_repair.rpt \
  -critical_nets_percentage 10
repair_antennas -iterations 5 -ratio_margin 20
if {[catch {check_placement -verbose} message]} { flow_fail "check_placement after antenna repair: $message" }
global_connect

estimate_parasitics -global_routing
check_constraints
check_supplies
report_stage groute
report_worst_paths $out/groute.paths.rpt 30
write_checkpoint groute
