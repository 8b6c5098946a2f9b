# Clock of a routed top, on the extracted wires, ahead of the eco stage's repairs
# 1. block_clock.tcl puts each hardened block's tap buffer and its delay chain at the block's
#    clock pin, so the buffer at the clock port drove the four blocks' wires, 300 um and more
#    each, together, and a tap's input read 316 ps of slew at SS (run 32). Each block's tap
#    and chain move, in order, to even steps along the straight line from the port's buffer to
#    the block's pin, clear of macros, so that each buffer drives one stretch of the wire.
# 2. The gated branches' routed arrival fell up to 100 ps ahead of the ungated registers (run
#    32: the warp unit's registers at 740 ps at SS, the AXI master's at 835), although the clock
#    stage had balanced them on placement estimates, so clock_balance.tcl runs again here.
# 3. The blocks' registers (pin arrival and the middle of the block's Liberty clock-tree
#    paths) are brought level with the top's registers again: a late block loses buffers of its
#    chain from the pin's end, an early one gains them there.
# 4. SRAM clock pins that lead the registers by more than sram_clock_lead get delay buffers.
# Uses clear_of_macros from clock_slew.tcl, which the eco stage sources first, and
# block_tree_latency from block_clock.tcl.

if {[info commands clear_of_macros] eq ""} { flow_fail "eco_clock.tcl needs clock_slew.tcl sourced first" }

proc refresh_routed_parasitics {} {
  estimate_parasitics -placement
  read_routed_parasitics
}

# buffers from the root buffer's output down to a block's clock pin, the root's end first
proc block_clock_chain {iterm root_name} {
  set chain {}
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { flow_fail "the clock of [[$iterm getInst] getName] has no driver" }
    set inst [$driver getInst]
    if {[$inst getName] eq $root_name} break
    if {![string match BUF* [[$inst getMaster] getName]]} {
      flow_fail "[$inst getName] on the clock of [[$iterm getInst] getName] is not a buffer"
    }
    set chain [linsert $chain 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# A moved buffer's nets would keep their routed parasitics, which the extraction session wrote
# under their names, so each net on a spread chain is made anew under a name of its own. Reading
# the extraction again leaves a net that it doesn't name with no parasitics at all, so the new
# net's wire is given as a load: eco_clock_wire_cap fF a micron from its driver to its farthest
# pin, until the route.
proc renew_net {net name} {
  set new [odb::dbNet_create [ord::get_db_block] $name]
  $new setSigType [$net getSigType]
  set iterms [$net getITerms]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $new
  }
  odb::dbNet_destroy $net
  lassign [[$new getFirstOutput] getAvgXY] ok x y
  set length 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set length [expr {max($length, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  set_load [expr {[microns $length] * $::eco_clock_wire_cap}] [get_nets $name]
  return $new
}

proc block_register_mean {iterm latency} {
  return [expr {[get_property [pin_of $iterm] arrival_max_rise] + $latency}]
}

proc top_register_mean {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] eq "NULL"} continue
    set clock [get_property [pin_of $iterm] clocks]
    if {[lsearch -exact [lmap c $clock { get_full_name $c }] $::eco_block_clock_port] < 0} continue
    lappend arrivals [get_property [pin_of $iterm] arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

set block [ord::get_db_block]
set root [$block findInst block_clock_root]
if {$root eq "NULL"} { flow_fail "no block_clock_root in the routed top" }
lassign [[$root findITerm Y] getAvgXY] ok root_x root_y
set block_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $macro_masters} {
    lappend block_clock_pins [$inst findITerm $eco_block_clock_port]
  }
}
if {![llength $block_clock_pins]} { flow_fail "no block clock pins" }

# 1. chains spread along their wires
foreach iterm $block_clock_pins {
  set chain [block_clock_chain $iterm [$root getName]]
  set before [late_slew [[lindex $chain 0] findITerm A]]
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set count [llength $chain]
  set index 0
  foreach inst $chain {
    set share [expr {($index + 0.5) / $count}]
    lassign [clear_of_macros [expr {round($root_x + $share * ($pin_x - $root_x))}] \
      [expr {round($root_y + $share * ($pin_y - $root_y))}]] x y
    $inst setLocation $x $y
    incr index
  }
  foreach inst [linsert $chain 0 $root] {
    set net [[$inst findITerm Y] getNet]
    if {[string match eco_block_clock_* [$net getName]]} continue
    renew_net $net eco_block_clock_net_[$inst getName]
  }
  puts [format "block clock: %s, %d buffers spread over %.0f um, first input at %.1f ps before" \
    [[$iterm getInst] getName] $count [microns [expr {abs($pin_x - $root_x) + abs($pin_y - $root_y)}]] $before]
}
refresh_routed_parasitics
foreach iterm $block_clock_pins {
  set worst 0.0
  foreach inst [block_clock_chain $iterm [$root getName]] {
    set worst [expr {max($worst, [late_slew [$inst findITerm A]])}]
  }
  set worst [expr {max($worst, [late_slew $iterm])}]
  puts [format "block clock: %s, worst slew along the chain %.1f ps, pin at %.1f ps" \
    [[$iterm getInst] getName] $worst [get_property [pin_of $iterm] arrival_max_rise]]
}

# 2. gated branches
set balance_report $out/eco.balance.rpt
set balance_prefix eco_balance
# A refresh reads the whole extraction again (about a minute at the top), so the new buffers'
# nets go without wire until the refresh at the end: each sits at the pin that it drives.
set balance_refresh {}
source $::env(FLOW_DIR)/scripts/clock_balance.tcl

# 3. blocks level with the top's registers
set block_clock_procs_only 1
source $::env(FLOW_DIR)/scripts/block_clock.tcl
set latency [block_tree_latency [lindex [block_views SS] 1]]
set target [top_register_mean]
foreach iterm $block_clock_pins {
  set name [[$iterm getInst] getName]
  set before [block_register_mean $iterm $latency]
  set chain [block_clock_chain $iterm [$root getName]]
  set removed 0
  # late: the buffer nearest the pin goes while that brings the block nearer the target
  while {[llength $chain] > 1} {
    set now [block_register_mean $iterm $latency]
    if {$now <= $target + $clock_balance_step / 2.0} break
    set last [lindex $chain end]
    set input [[$last findITerm A] getNet]
    set output [[$last findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $input
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
    set chain [lrange $chain 0 end-1]
    incr removed
  }
  set added 0
  lassign [$iterm getAvgXY] ok pin_x pin_y
  while {[block_register_mean $iterm $latency] < $target - $clock_balance_step / 2.0 && $added < $block_balance_chain} {
    insert_buffer -buffer_cell $clock_balance_buffer -load_pins [pin_of $iterm] \
      -location [list [microns $pin_x] [microns $pin_y]] \
      -buffer_name eco_block_balance_${name}_$added -net_name eco_block_balance_net_${name}_$added
    incr added
  }
  puts [format "block clock: %s registers at %.1f ps, now %.1f ps against the top's %.1f ps (%d buffers removed, %d added)" \
    $name $before [block_register_mean $iterm $latency] $target $removed $added]
}

# 4. SRAM clock pins back to their lead
# The clock stage hangs each SRAM's clock pin sram_clock_lead ps ahead of the registers, on
# placement estimates; on the routed wires of run 32 they led by 33 to 82 ps, and the write
# data into u_tgt1 missed setup by 54 ps. An SRAM that leads by more than sram_clock_lead and
# half a step gets delay buffers at its pin.
set sram_target [expr {$target - $sram_clock_lead}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set iterm [$inst findITerm clk]
  set pin [pin_of $iterm]
  set before [get_property $pin arrival_max_rise]
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set added 0
  while {[get_property $pin arrival_max_rise] < $sram_target - $clock_balance_step / 2.0 && $added < $sram_clock_chain} {
    insert_buffer -buffer_cell $clock_balance_buffer -load_pins $pin \
      -location [list [microns $pin_x] [microns $pin_y]] \
      -buffer_name eco_sram_balance_[$inst getName]_$added -net_name eco_sram_balance_net_[$inst getName]_$added
    incr added
  }
  puts [format "sram clock: %s at %.1f ps, now %.1f ps against %.1f ps (%d buffers)" \
    [$inst getName] $before [get_property $pin arrival_max_rise] $sram_target $added]
}
refresh_routed_parasitics
