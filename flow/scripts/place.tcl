# Electrical repair and detailed placement
source $::env(FLOW_DIR)/scripts/common.tcl
load_checkpoint global_place
read_constraints $::env(SDC)
set_layer_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

if {[info exists placement_buffer_ports] && $placement_buffer_ports} {
  buffer_ports -inputs -outputs -buffer_cell $driver_cell
}

# Slew and load limits hold in every mode, but the functional SDC ties the test controls to
# constants, and repair leaves constant nets alone. They are freed for repair only.
if {$placement_repair_design} {
  set test_controls [expr {[info exists placement_repair_test_controls] ? $placement_repair_test_controls : {}}]
  foreach port $test_controls { unset_case_analysis [get_ports $port] }
  repair_design
  foreach port $test_controls { set_case_analysis 0 [get_ports $port] }
  puts "after repair_design: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
}
if {$placement_repair_timing} {
  repair_timing -setup -setup_margin 0 -sequence [join $placement_repair_moves ,] \
    -max_utilization $placement_max_utilization
}
if {$placement_link_regions && [file exists $::env(FLOW_DIR)/scripts/$design.place.tcl]} {
  source $::env(FLOW_DIR)/scripts/$design.place.tcl
}
set_placement_padding -global -right $placement_padding
detailed_placement -max_displacement $placement_max_displacement
optimize_mirroring
if {[catch {check_placement -verbose} message]} { flow_fail "check_placement: $message" }

# repair buffers join the supply nets by the grid's own connection rules
global_connect
estimate_parasitics -placement
check_constraints
check_supplies
report_stage place
report_worst_paths $out/place.paths.rpt 30
write_checkpoint place
