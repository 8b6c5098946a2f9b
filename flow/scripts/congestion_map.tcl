# Routing congestion of the global-route checkpoint, as a heat map in CSV
source $::env(FLOW_DIR)/scripts/backend.tcl
load_checkpoint groute
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_layer_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

pin_access

# The heat map reads the router's grid, which only a route in this session fills, so the
# stage's full route runs again here, without its repair.
set iterations [expr {[info exists route_congestion_iterations] ? $route_congestion_iterations : 30}]
global_route -congestion_iterations $iterations -congestion_report_file $out/congestion.rpt \
  -critical_nets_percentage 10 -allow_congestion -verbose

# x0,y0,x1,y1 in um and the usage of each global-route cell in percent, all layers
gui::dump_heatmap Routing $out/congestion.csv
