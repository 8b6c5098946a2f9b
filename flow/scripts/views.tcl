# Abstract LEF and a Liberty model of the tile, one corner a session
source $::env(FLOW_DIR)/scripts/common.tcl
set corner $::env(CORNER)
set stage $::env(VIEWS_STAGE)
load_checkpoint $stage $corner

# With several corners loaded, every model got the slow clock-to-output, so each corner has a
# session of its own. The driver cell would count into every arc, so the SDC leaves it out.
set ::flow_views 1
if {$stage eq "final"} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  read_spef $out/final.spef
} else {
  # From the clock tree on, an early view carries the tree's own insertion delay.
  set ::clock_tree_built [expr {$stage ni {floorplan pdn global_place place scan}}]
  read_constraints $::env(SDC)
  set_layer_parasitics
  # From global route on, the wires are estimated on their routes: a view from placement
  # estimates can misjudge the tree's latency by tens of ps.
  if {$stage eq "groute"} {
    if {![grt::have_routes]} { flow_fail "no global routes in the groute checkpoint" }
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
