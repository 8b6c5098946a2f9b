# Global placement, timing driven
source $::env(FLOW_DIR)/scripts/common.tcl
load_checkpoint pdn
read_constraints $::env(SDC)
set_layer_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -global -right $placement_padding

# A first pass without the pins lets the pin placer follow the logic, then the real pass.
global_placement -skip_io -density $placement_density
source $::env(FLOW_DIR)/scripts/$design.pins.tcl

# buffer trees of the test controls, from the first placement
if {[info exists buffer_tree_nets]} {
  foreach net $buffer_tree_nets {
    buffer_tree $net $buffer_tree_cell $buffer_tree_fanout
  }
}

set timing_args {}
if {[info exists timing_overflows]} {
  lappend timing_args -timing_driven_net_reweight_overflow $timing_overflows
}
if {$placement_timing_driven} {
  global_placement -timing_driven -routability_driven -density $placement_density {*}$timing_args
} else {
  global_placement -routability_driven -density $placement_density
}

global_connect
check_supplies -floorplanning
check_constraints
estimate_parasitics -placement
report_stage global_place
write_checkpoint global_place
