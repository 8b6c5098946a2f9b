# Setup repair on the routed database by Vt swaps alone
# The kit's Vt flavours share every cell's outline and pins, so a swap needs no new wire.
source $::env(FLOW_DIR)/scripts/backend.tcl
load_checkpoint droute
set ::clock_tree_built 1
read_constraints $::env(SDC)

# parasitics from the extraction session, since extraction here would rewrite the wires
set_layer_parasitics
read_spef $out/droute.spef
report_stage eco_before

# The router's callbacks must be live before a swap, which otherwise crashes in addDirtyNet.
# The incremental route is never ended: its end routed the swapped cells' nets again and left
# 82 of them open in run 23, while a swap needs no new wire.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] { dict set masters $inst [$inst getMaster] }
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -sequence vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal


# The repair also sized a few cells up (2 on run 15), whose new outline has no wires. Those
# go back to their own master.
set restored 0
dict for {inst master} $masters {
  set now [$inst getMaster]
  if {[$now getWidth] != [$master getWidth] || [$now getHeight] != [$master getHeight]} {
    $inst swapMaster $master
    incr restored
  }
}
puts "cells given back their own size: $restored"

# a swap must leave every instance where it was, with the same outline
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} { flow_fail "[$inst getName] lost its placement" }
}
check_constraints
report_stage eco
report_worst_paths $out/eco.paths.rpt 30
write_checkpoint eco
