# Hold repair at both corners, with setup held
source $::env(FLOW_DIR)/scripts/backend.tcl
load_checkpoint_corners cts
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_layer_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

repair_timing -hold -hold_margin $cts_hold_margin -setup_margin 0 \
  -max_utilization $max_utilization -max_buffer_percent $hold_buffer_percent
set_placement_padding -global -right $placement_padding
detailed_placement -max_displacement $placement_max_displacement
optimize_mirroring
if {[catch {check_placement -verbose} message]} { flow_fail "check_placement: $message" }
global_connect

estimate_parasitics -placement
check_constraints
check_supplies
report_stage hold
report_clock_latencies $out/hold.clock.rpt {SS FF}
write_checkpoint hold
