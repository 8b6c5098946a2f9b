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

# SRAM and block clock pins off the net
# The tree builder would give the SRAMs and blocks a macro tree of their own and delay the
# registers to match it, so the pins stay unconnected until the register tree is built.
set sram_clock_pins {}
set block_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $macro_masters} {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  } elseif {[$master isBlock]} {
    set iterm [$inst findITerm $clock_port]
    lappend block_clock_pins $iterm
    $iterm disconnect
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

# leaf slew
foreach round {1 2} {
  if {![repair_clock_leaves $clock_slew_target $clock_driver_far]} break
  estimate_parasitics -placement
}

source $::env(FLOW_DIR)/scripts/clock_balance.tcl
if {[llength $block_clock_pins]} { source $::env(FLOW_DIR)/scripts/block_clock.tcl }

# SRAM clocks on the register tree
# Each SRAM clock pin is hung on the ungated register tree about sram_clock_lead ps ahead
# of the registers' mean arrival, then brought up to it by a chain of buffers at the pin,
# so that its launching flops' clock-to-output covers hold at its inputs.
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
set ungated_mean [mean_register_arrival [$block findNet $clock_port]]
puts [format "registers: %d, mean clock arrival %.1f ps (%.1f ps on the ungated tree), SRAM target %.1f ps" \
  [llength $register_arrivals] $register_mean $ungated_mean $sram_target]

set tree_taps [tree_buffers [$block findNet $clock_port]]
set sram_index 0
foreach iterm $sram_clock_pins {
  set inst [$iterm getInst]
  set pin [get_pins "[$inst getName]/clk"]
  set before [hang_sram_clock $iterm $tree_taps $sram_target $sram_tap_buffer sram_clock_tap_$sram_index]
  set box [$iterm getBBox]
  set location [list [microns [expr {[$box xMax] + [dbu 1.0]}]] [microns [$box yMin]]]
  set count 0
  while {[get_property $pin arrival_max_rise] < $sram_target - $sram_clock_step / 2.0 && $count < $sram_clock_chain} {
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins $pin -location $location \
      -buffer_name sram_clock_delay_${sram_index}_$count -net_name sram_clock_${sram_index}_$count
    estimate_parasitics -placement
    incr count
  }
  puts [format "%s: clock arrival %.1f ps on the tree, %d delay buffers, now %.1f ps" \
    [get_full_name $pin] $before $count [get_property $pin arrival_max_rise]]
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
