# Hardened blocks' clocks, balanced to the register tree
# The tree builder put the tiles on a macro tree of their own and delayed every register to
# their Liberty insertion delay, which spread the top's registers from 667 to 905 ps (run 24).
# Here each block's clock pin gets a buffer of its own from one buffer at the clock port. A
# block's registers sit the middle of its Liberty clock-tree paths below its pin, and the
# register tree is then delayed at its root, or the blocks at their pins, until the two meet.

proc block_tree_latency {lib} {
  set text [read [set handle [open $lib]]]
  close $handle
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\);" \
        $text -> value($kind)]} {
      flow_fail "$lib has no ${kind}_clock_tree_path"
    }
  }
  return [expr {($value(min) + $value(max)) / 2.0}]
}

# The eco stage sources this file for block_tree_latency alone.
if {[info exists block_clock_procs_only]} return

set block_latency [block_tree_latency [lindex [block_views SS] 1]]
set port_net [[$block findBTerm $clock_port] getNet]
set tree_roots {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isOutputSignal]} { lappend tree_roots $iterm }
}
if {![llength $tree_roots]} { flow_fail "no tree below $clock_port" }

# taps: one buffer at the port, one at each block's pin
set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set block_root [tree_buffer $block [[ord::get_db] findMaster $block_clock_buffer] $port_net block_clock_root \
  [$port_box xMax] [$port_box yMin] {}]
[$block_root getNet] setSigType CLOCK
set block_pins {}
set index 0
foreach iterm $block_clock_pins {
  lassign [$iterm getAvgXY] ok x y
  set tap [tree_buffer $block [[ord::get_db] findMaster $block_clock_buffer] [$block_root getNet] \
    block_clock_tap_$index $x $y [list $iterm]]
  [$tap getNet] setSigType CLOCK
  lappend block_pins [pin_of $iterm]
  incr index
}
estimate_parasitics -placement

proc mean_pin_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}
proc register_mean {} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

set registers [register_mean]
set blocks [expr {[mean_pin_arrival $block_pins] + $block_latency}]
puts [format "block clocks: registers %.1f ps, block registers %.1f ps (pins %.1f ps and %.1f ps inside)" \
  $registers $blocks [mean_pin_arrival $block_pins] $block_latency]

# The earlier side gets a chain: the register tree at its root, or each block at its pin. One
# buffer measures the step.
if {$registers < $blocks} {
  set late_iterms $tree_roots
  set measure register_mean
  set gap [expr {$blocks - $registers}]
} else {
  set late_iterms $block_clock_pins
  set measure {mean_pin_arrival $block_pins}
  set gap [expr {$registers - $blocks}]
}
if {$gap > $clock_balance_step / 2.0} {
  set before [eval $measure]
  set count 0
  foreach iterm $late_iterms {
    lassign [$iterm getAvgXY] ok x y
    insert_buffer -buffer_cell $clock_balance_buffer -load_pins [pin_of $iterm] -location [list [microns $x] [microns $y]] \
      -buffer_name block_balance_${count}_0 -net_name block_balance_net_${count}_0
    incr count
  }
  estimate_parasitics -placement
  set step [expr {[eval $measure] - $before}]
  if {$step <= 0} { flow_fail "a delay buffer at the later side moved nothing" }
  set wanted [expr {min($block_balance_chain, round($gap / $step))}]
  set index 0
  foreach iterm $late_iterms {
    lassign [$iterm getAvgXY] ok x y
    for {set count 1} {$count < $wanted} {incr count} {
      insert_buffer -buffer_cell $clock_balance_buffer -load_pins [pin_of $iterm] -location [list [microns $x] [microns $y]] \
        -buffer_name block_balance_${index}_$count -net_name block_balance_net_${index}_$count
    }
    incr index
  }
  estimate_parasitics -placement
  puts [format "block clocks: %d delay buffers of %.1f ps at the %s" $wanted $step \
    [expr {$registers < $blocks ? "register tree's root" : "block pins"}]]
}
puts [format "block clocks: registers %.1f ps, block registers %.1f ps" [register_mean] \
  [expr {[mean_pin_arrival $block_pins] + $block_latency}]]
