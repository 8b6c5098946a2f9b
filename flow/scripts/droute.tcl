# Detailed route
source $::env(FLOW_DIR)/scripts/backend.tcl
load_checkpoint_corners groute
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {![grt::have_routes]} { flow_fail "no global routes in the groute checkpoint" }

set route_args [list -droute_end_iter $route_end_iteration -verbose 1]
detailed_route -output_drc $out/droute.drc.rpt -output_maze $out/droute.maze.log {*}$route_args

# antenna repair, one more route for each round that added diodes
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $out/droute.drc.rpt {*}$route_args
}
check_antennas -report_file $out/droute.antenna.rpt

# Violations that the router leaves are counted and left to the sign-off decks.
set violations [regexp -all -line {^\s*violation type:} [exec cat $out/droute.drc.rpt]]
set f [open $out/droute.summary w]
puts $f "route_violations $violations"
close $f
puts "detailed route violations: $violations"
if {![design_is_routed]} { flow_fail "unrouted nets remain" }
write_checkpoint droute
