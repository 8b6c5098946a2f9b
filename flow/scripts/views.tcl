# Abstract LEF and a Liberty model of the placed tile, one corner a session
source $::env(FLOW_DIR)/scripts/common.tcl
set corner $::env(CORNER)
load_checkpoint place $corner

# Written before the tree and routing, so every figure in them is an estimate.
set ::flow_views 1
read_constraints $::env(SDC)
set_layer_parasitics
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
