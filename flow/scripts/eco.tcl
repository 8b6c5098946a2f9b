# Timing and slew ECO on the routed database, with the changed nets routed again
source $::env(FLOW_DIR)/scripts/backend.tcl
source $::env(FLOW_DIR)/settings/$design/eco.tcl
load_checkpoint_corners droute
set ::clock_tree_built 1
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# parasitics from the extraction session, since extraction here would rewrite the wires
proc read_routed_parasitics {} {
  global out
  foreach corner {SS FF} { read_spef -corner $corner $out/droute.spef }
}
set_layer_parasitics
read_routed_parasitics
read_constraints $::env(SDC)
report_stage eco_before
if {!$eco_repair} {
  report_worst_paths $out/eco.paths.rpt 30
  write_checkpoint eco
  exit
}

# cells as routed: master, place and connections
proc cell_signature {inst} {
  set signature [list [[$inst getMaster] getName] [$inst getLocation]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend signature [[$iterm getMTerm] getName] [$net getName] }
  }
  return $signature
}
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [cell_signature $inst]
}

# A Vt swap without an incremental route in the session crashes in addDirtyNet.
global_route -start_incremental

# A top's clock is mended first, since it moves every path under the repairs: clock nets
# over the slew target, then the blocks' chains and the gated branches (eco_clock.tcl).
if {[info exists eco_block_clock_port]} {
  source $::env(FLOW_DIR)/scripts/clock_slew.tcl
  source $::env(FLOW_DIR)/scripts/eco_clock.tcl
}

# Setup first, by Vt swaps and sizing on the extracted wires: with estimates set, the resizer
# puts placement parasitics on every net of a swapped cell.
repair_timing -setup -setup_margin $eco_setup_margin -sequence [join $eco_setup_moves ,] \
  -skip_pin_swap -max_utilization $max_utilization

# Repairs that add cells need estimates for their new nets; the rest keep the extraction.
estimate_parasitics -placement
read_routed_parasitics

if {[info exists eco_clock_slew_target] && ![info exists eco_block_clock_port]} {
  source $::env(FLOW_DIR)/scripts/clock_slew.tcl
}
if {[info exists eco_port_skew_target]} { source $::env(FLOW_DIR)/scripts/port_clock.tcl }

# The scan_en tree broke the slew limit on its routed wires, and the functional SDC holds it
# constant, which repair leaves alone. It is freed for this repair only.
foreach port $placement_repair_test_controls { unset_case_analysis [get_ports $port] }
repair_design -slew_margin $eco_slew_margin
foreach port $placement_repair_test_controls { set_case_analysis 0 [get_ports $port] }

# Useful skew
# The worst paths run from late-clocked flops to flops clocked about 95 ps earlier, whose own
# paths out have hundreds of ps to spare (run 25). Such a capture flop gets delay buffers at
# its clock pin while its setup misses, as long as its paths out and its hold keep their
# margins. Flops on a port path are left alone, so the port budgets keep their mean. It runs
# after the slew repair, whose buffers slowed a path that it had passed over in run 27.
proc on_port_path {name} {
  with_output_to_variable text { report_checks -from [all_inputs] -to [get_pins $name/D] -format end }
  if {[regexp {(MET|VIOLATED)} $text]} { return 1 }
  with_output_to_variable text { report_checks -from [get_pins $name/CLK] -to [all_outputs] -format end }
  return [regexp {(MET|VIOLATED)} $text]
}
if {$eco_useful_skew} {
  set skewed 0
  set index 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set data [get_pins $name/D]
    if {[get_property $data slack_max] >= $eco_setup_margin || [on_port_path $name]} continue
    set count 0
    while {[get_property $data slack_max] < $eco_setup_margin && $count < $eco_skew_chain &&
           [get_property [get_pins $name/QN] slack_max] > $eco_skew_out_margin &&
           [get_property $data slack_min] > $eco_skew_hold_margin} {
      insert_buffer -buffer_cell $eco_skew_buffer -load_pins [get_pins $name/CLK] \
        -buffer_name useful_skew_${index}_$count -net_name useful_skew_net_${index}_$count
      estimate_parasitics -placement
      read_routed_parasitics
      incr count
    }
    puts [format "useful skew: %s, %d buffers, setup %.1f ps, hold %.1f ps" $name $count \
      [get_property $data slack_max] [get_property $data slack_min]]
    incr skewed $count
    incr index
  }
  puts "useful skew: $skewed buffers on $index flops"
}

repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 \
  -max_utilization $max_utilization -max_buffer_percent $eco_hold_buffer_percent
report_stage eco_repair

# new, resized and reconnected cells legalized with every routed cell held where it is
set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_cells $name] || [dict get $routed_cells $name] ne [cell_signature $inst]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
set_placement_padding -global -right $placement_padding
detailed_placement -max_displacement $placement_max_displacement
foreach inst $held { $inst setPlacementStatus PLACED }
if {[catch {check_placement -verbose} message]} { flow_fail "check_placement: $message" }
global_connect
check_supplies

# nets to route again
# Routing the changed nets alone stopped twice in the router's third pass (DRT-1231), each
# time on an untouched flop whose pin had no access point once its wire was ripped up, so
# every signal wire goes and the design is routed again on the kept guides.
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { incr rerouted }
  }
}
puts "eco: [llength $changed] new, resized or reconnected cells, $rerouted signal pins on them"
global_route -end_incremental
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set route_args [list -droute_end_iter $route_end_iteration -verbose 1]
detailed_route -output_drc $out/eco.drc.rpt {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $out/eco.drc.rpt {*}$route_args
}
check_antennas -report_file $out/eco.antenna.rpt

set violations [regexp -all -line {^\s*violation type:} [exec cat $out/eco.drc.rpt]]
set f [open $out/eco.summary w]
puts $f "eco_cells [llength $changed]"
puts $f "eco_pins $rerouted"
puts $f "route_violations $violations"
close $f
puts "eco route violations: $violations"
if {![design_is_routed]} { flow_fail "unrouted nets remain" }
write_checkpoint eco
