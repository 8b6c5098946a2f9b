# Last violations of a routed design, mended on its extracted wires, with only the changed
# nets routed again
# The eco stage repairs on the extracted wires of the detailed route and then routes the
# whole design again, and that route moves slack and slew by tens of ps on a few nets (top run
# 40: hold -16.9 ps into u_tile0, two repair buffers' inputs at 193.9 and 171.6 ps, a clock
# leaf driver's input at 189.6 ps, where the repair had left margins). This stage starts from
# the eco route and its own extraction (eco.spef) and, in order:
# 1. reads the SDC after the extraction, since the SDC picks its port budgets' reference pin
#    at the clock's mean arrival when it is read: read ahead of the extraction it took a pin
#    70 ps late at SS, which hid a 18 ps output setup miss at scan_out[4] (run 40);
# 2. clock nets near the slew limit, outside the tiles' clock chains: larger drivers
#    (clock_slew.tcl), then a repeater half way to each load that stands far from its driver
#    and is still over the target;
# 3. setup by Vt swaps and sizing, slew by repair_design, hold by repair_timing (to a wider
#    margin at the tiles' inputs, whose models leave the derates out), and a delay buffer at
#    each hold endpoint that the repair leaves under its margin;
# 4. legalizes the new and moved cells with every other cell held, destroys the wires of the
#    nets on them (a Vt swap keeps its footprint and its wires), and routes those nets again.
# 5. runs pin access, in a session of its own, until no signal pin is without an access point:
#    a cell with one loses the wires of its nets, and then its neighbours' too;
# 6. routes in a session of its own. A pin without access point that still stops the router
#    (DRT-1231) is treated as in 5. and pin access and the route run again.
source $::env(FLOW_DIR)/scripts/backend.tcl
source $::env(FLOW_DIR)/scripts/repair_procs.tcl
source $::env(FLOW_DIR)/settings/$design/eco.tcl
source $::env(FLOW_DIR)/settings/$design/fix.tcl
load_routed eco $out/eco.spef
set block [ord::get_db_block]
report_stage fix_before
report_worst_paths $out/fix_before.paths.rpt 30
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/fix_before.drv.rpt

# cells as routed: footprint (master without its Vt flavour), place and connections
proc cell_signature {inst} {
  regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {} footprint
  set signature [list $footprint [$inst getLocation] [$inst getOrient]]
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

# 2. clock nets over fix_clock_slew_target
# Run 41 spread repeaters over every clock load above the eco stage's 85 ps target: the tiles'
# clock wires took 8 to 20 ps more once routed than their estimates had, and hold into
# u_tile0 fell from -16.9 to -24.9 ps. Here only loads near the slew limit are mended, and
# the tiles' clock chains, which the eco stage balanced, are left as routed.
set eco_clock_slew_target $fix_clock_slew_target
source $::env(FLOW_DIR)/scripts/clock_slew.tcl
proc block_clock_nets {} {
  global macro_masters eco_block_clock_port
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $macro_masters} continue
    set net [[$inst findITerm $eco_block_clock_port] getNet]
    while {$net ne "NULL"} {
      dict set names [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set buffer [$driver getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} break
      set net [[$buffer findITerm A] getNet]
    }
  }
  return $names
}
# A load whose net's driver stands more than fix_repeater_distance um away gets a buffer half
# way between them, clear of macros; returns 1 where it did.
proc repeat_far_load {iterm cell name} {
  global fix_repeater_distance
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  lassign [$driver getAvgXY] ok driver_x driver_y
  lassign [$iterm getAvgXY] ok x y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if {$distance <= [dbu $fix_repeater_distance]} { return 0 }
  lassign [clear_of_macros [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]] mid_x mid_y
  set pin [pin_of $iterm]
  set slew [late_slew $iterm]
  # A wire that runs over a tile along the core's edge has no room beside its middle (run 40's
  # scan outputs): such a load is left, and said so.
  set core [[ord::get_db_block] getCoreArea]
  if {$mid_x < [$core xMin] || $mid_x > [$core xMax] || $mid_y < [$core yMin] || $mid_y > [$core yMax]} {
    puts [format "repeater: %s at %.1f ps, no room half way to %s, left" [get_full_name $pin] $slew \
      [[$driver getInst] getName]]
    return 0
  }
  insert_buffer -buffer_cell $cell -load_pins $pin -location [list [microns $mid_x] [microns $mid_y]] \
    -buffer_name $name -net_name ${name}_net
  puts [format "repeater: %s at %.1f ps, %.0f um from %s, %s at (%.1f, %.1f) um" [get_full_name $pin] $slew \
    [microns $distance] [[$driver getInst] getName] $cell [microns $mid_x] [microns $mid_y]]
  return 1
}

set block_nets [block_clock_nets]
set repeaters 0
foreach net [clock_network_nets] {
  if {[dict exists $block_nets [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [late_slew $iterm] <= $fix_clock_slew_target} continue
    if {[repeat_far_load $iterm $fix_clock_repeater fix_clock_repeater_$repeaters]} {
      # insert_buffer appends a number to the names that it is given
      [$iterm getNet] setSigType CLOCK
      incr repeaters
    }
  }
}
if {$repeaters} {
  estimate_parasitics -placement
  read_routed_parasitics
}
puts "clock repeaters: $repeaters"

# 3. setup by Vt swaps and sizing on the extracted wires, before any estimate is set
repair_timing -setup -setup_margin $fix_setup_margin -sequence [join $eco_setup_moves ,] \
  -skip_pin_swap -max_utilization $max_utilization
estimate_parasitics -placement
read_routed_parasitics

foreach port $placement_repair_test_controls { unset_case_analysis [get_ports $port] }
repair_design -slew_margin $fix_slew_margin

# repair_design judges a net by its own estimate, and left run 41's two long repair nets over
# the limit on their extracted wires (182 and 169 ps). Loads still over fix_slew_target get a
# repeater half way to their driver.
if {![regexp {set_max_transition (\S+) \[current_design\]} [exec cat $::env(SDC)] -> sdc_slew_limit]} {
  flow_fail "$::env(SDC) sets no max transition on the design"
}
set_max_transition $fix_slew_target [current_design]
set slow_pins [slew_violators]
set_max_transition $sdc_slew_limit [current_design]
set signal_repeaters 0
foreach name $slow_pins {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} continue
  set iterm [[ord::get_db_block] findITerm $name]
  if {$iterm eq "NULL" || [$iterm isOutputSignal] || [[$iterm getNet] getSigType] eq "CLOCK"} continue
  if {[repeat_far_load $iterm $fix_slew_repeater fix_slew_repeater_$signal_repeaters]} { incr signal_repeaters }
}
if {$signal_repeaters} {
  estimate_parasitics -placement
  read_routed_parasitics
}
puts "signal repeaters: $signal_repeaters"
foreach port $placement_repair_test_controls { set_case_analysis 0 [get_ports $port] }

# The tiles' Liberty models leave the on-chip-variation derates out of their hold
# constraints: write_timing_model gave u_tile0/ld_coef[0] the same 173.1 ps at FF with the
# SDC's derates and without them, where the tile's own check with them needs 197.4 ps (tile
# run 38), and flat timing read hold into the tiles up to 13.7 ps worse than sign-off did (top
# run 40). So hold at the tiles' inputs is repaired to fix_block_hold_extra ps more, by a hold
# uncertainty on the tiles' clock pins while the repair runs. A pin's uncertainty replaces
# its clock's, so the pins keep the clock's setup uncertainty from the SDC.
set sdc_text [exec cat $::env(SDC)]
foreach side {setup hold} {
  if {![regexp "set_clock_uncertainty -$side (\\S+) \\\[get_clocks $fix_block_clock\\\]" \
        $sdc_text -> clock_uncertainty($side)]} {
    flow_fail "$::env(SDC) sets no $side uncertainty on $fix_block_clock"
  }
}
set block_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $macro_masters} continue
  lappend block_clock_pins [get_pins [$inst getName]/$eco_block_clock_port]
}
if {![llength $block_clock_pins]} { flow_fail "no block clock pins for the hold margin" }
set_clock_uncertainty -setup $clock_uncertainty(setup) $block_clock_pins
set_clock_uncertainty -hold [expr {$clock_uncertainty(hold) + $fix_block_hold_extra}] $block_clock_pins
puts "block inputs: hold repaired to $fix_block_hold_extra ps more at [llength $block_clock_pins] blocks"

repair_timing -hold -hold_margin $fix_hold_margin -setup_margin 0 \
  -max_utilization $max_utilization -max_buffer_percent $fix_hold_buffer_percent

# endpoints that the repair left under the margin (RSZ-0064): a delay buffer at the pin, as
# long as the path's setup keeps fix_setup_margin
set inserted 0
for {set round 0} {$round < $fix_hold_rounds} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $fix_hold_margin -sort_by_slack]
  # A round's buffers go in together, and the whole extraction is read again once after
  # them, not after each.
  set added {}
  foreach path_end $ends {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin is_port]} continue
    set name [get_full_name $pin]
    set hold_before [get_property $pin slack_min]
    if {$hold_before >= $fix_hold_margin || [get_property $pin slack_max] < $fix_setup_margin} continue
    insert_buffer -buffer_cell $fix_hold_buffer -load_pins $pin \
      -buffer_name fix_hold_$inserted -net_name fix_hold_net_$inserted
    lappend added $name $hold_before
    incr inserted
  }
  if {![llength $added]} break
  estimate_parasitics -placement
  read_routed_parasitics
  foreach {name hold_before} $added {
    puts [format "hold buffer: %s hold %.1f to %.1f ps, setup %.1f ps" $name $hold_before \
      [get_property [get_pins $name] slack_min] [get_property [get_pins $name] slack_max]]
  }
}
puts "hold buffers at endpoints: $inserted"
unset_clock_uncertainty -setup -hold $block_clock_pins
report_stage fix_repair
# FIX_REPAIR_ONLY=1 stops here, to judge a repair before its route.
if {[info exists ::env(FIX_REPAIR_ONLY)]} { exit }

# 4. new, resized and moved cells legalized with every routed cell held where it is
legalize_free [changed_cells $routed_cells]

# A moved cell counts as changed once legalized, so the signatures are read again here.
set rerouted [dict create]
set changed [changed_cells $routed_cells]
set kinds [dict create]
dict for {inst kind} $changed { dict incr kinds $kind }
destroy_changed_wires $routed_cells $changed
puts "fix: [dict size $changed] new, resized, moved or reconnected cells ($kinds), [dict size $rerouted] nets to route again"
global_route -end_incremental

# 5. and 6. pin access and the route, each in a session of its own (route_in_sessions)
# With fix_route_whole every signal wire goes and the whole design is routed again on the kept
# guides, as in the eco stage (see the settings for why).
if {$fix_route_whole} {
  foreach net [$block getNets] { destroy_wire $net }
  puts "fix: every signal wire goes, [dict size $rerouted] nets to route again"
}
write_checkpoint fix_placed
lassign [route_in_sessions $fix_access_rounds $fix_route_attempts] access_rounds retries added violations
set f [open $out/fix.summary w]
puts $f "fix_cells [dict size $changed]"
puts $f "fix_nets [expr {[dict size $rerouted] + $added}]"
puts $f "clock_repeaters $repeaters"
puts $f "signal_repeaters $signal_repeaters"
puts $f "hold_buffers_at_endpoints $inserted"
puts $f "access_rounds $access_rounds"
puts $f "route_retries $retries"
puts $f "route_violations $violations"
close $f
puts "fix route violations: $violations"
