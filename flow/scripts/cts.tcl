# Clock trees, then setup repair at SS
source $::env(FLOW_DIR)/scripts/backend.tcl
load_checkpoint $cts_input
read_constraints $::env(SDC)
set_layer_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5 at 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

source $::env(FLOW_DIR)/scripts/clock_balance.tcl

# SRAM clocks delayed to just ahead of the registers
# The tree builder puts the SRAMs on a short macro tree of their own, clocked well before the
# registers. A chain of buffers at each SRAM's clock pin brings it to about
# sram_clock_lead ps ahead of the registers' mean arrival, so that its clock-to-output
# covers hold at its inputs without hold buffers.
proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

set register_arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {[string match *DFF* [get_property $cell ref_name]] || [string match SDF* [get_property $cell ref_name]]} {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
if {![llength $register_arrivals]} { flow_fail "no register clock pins found" }
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / double([llength $register_arrivals])}]
set sram_target [expr {$register_mean - $sram_clock_lead}]
puts [format "registers: %d, mean clock arrival %.1f ps, SRAM target %.1f ps" \
  [llength $register_arrivals] $register_mean $sram_target]

set sram_index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set pin "[$inst getName]/clk"
  set box [[$inst findITerm clk] getBBox]
  set location [list [microns [expr {[$box xMax] + [dbu 1.0]}]] [microns [$box yMin]]]
  set before [clock_arrival $pin]
  set count 0
  while {[clock_arrival $pin] < $sram_target - $sram_clock_step / 2.0 && $count < $sram_clock_chain} {
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $pin] -location $location \
      -buffer_name sram_clock_delay_${sram_index}_$count -net_name sram_clock_${sram_index}_$count
    estimate_parasitics -placement
    incr count
  }
  puts [format "%s: clock arrival %.1f ps, %d delay buffers, now %.1f ps" \
    $pin $before $count [clock_arrival $pin]]
  incr sram_index
}

# placement of the tree's buffers
set_placement_padding -global -right $placement_padding
detailed_placement -max_displacement $placement_max_displacement
global_connect

estimate_parasitics -placement
report_clock_latencies $out/cts.clock.rpt

# Setup repair with the fast corner loaded took three times as long, so hold has a stage of
# its own.
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns $cts_repair_tns \
  -sequence [join $cts_repair_moves ,] -max_utilization $max_utilization
detailed_placement -max_displacement $placement_max_displacement
optimize_mirroring
if {[catch {check_placement -verbose} message]} { flow_fail "check_placement: $message" }
global_connect

estimate_parasitics -placement
check_constraints
check_supplies
report_stage cts
report_worst_paths $out/cts.paths.rpt 30
write_checkpoint cts
