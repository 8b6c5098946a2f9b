# Clock-net slew on the routed wires
# The tree's own repair works on placement estimates at 75 ps, and two routed clock pins still
# came out 0.7 and 3.9 ps over the 160 ps limit (run 28): an SRAM's clock pin, 40 um of wire
# round its bank from the tap that feeds it, and a tree buffer's input. Each clock net whose
# loads see more than eco_clock_slew_target ps on the extracted wires gets a larger driver, one
# size at a time from eco_clock_buffers, as long as the driver's own input net stays within the
# target or its slew before. On global-route estimates the largest size took 7 to 8 ps off
# those two nets, since most of their slew is the wire's. A net with one load that is still
# over and whose driver stands more than eco_clock_move_distance um from it has its driver moved
# half way towards the load, so that the wire is shared with the driver's input net. The moved
# driver's new wire is judged only after the route, by the final stage's report.

# clock nets: from the clock ports through buffers and clock gates
proc clock_network_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach port [get_ports -quiet [all_inputs]] {
    set net [$block findNet [get_full_name $port]]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { lappend nets $net }
  }
  set found {}
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output NULL
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      }
      if {$output ne "NULL"} { lappend nets $output }
    }
  }
  return $found
}

proc worst_load_slew {net} {
  set worst 0.0
  set where ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set slew [late_slew $iterm]
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name [pin_of $iterm]]
    }
  }
  return [list $worst $where]
}

# a point pushed out of any macro it falls in, to the nearest side, a micron clear
proc clear_of_macros {x y} {
  set clear [dbu 1.0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x <= [$box xMin] - $clear || $x >= [$box xMax] + $clear ||
        $y <= [$box yMin] - $clear || $y >= [$box yMax] + $clear} continue
    set sides [list \
      [list [expr {$x - [$box xMin] + $clear}] [expr {[$box xMin] - $clear}] $y] \
      [list [expr {[$box xMax] + $clear - $x}] [expr {[$box xMax] + $clear}] $y] \
      [list [expr {$y - [$box yMin] + $clear}] $x [expr {[$box yMin] - $clear}]] \
      [list [expr {[$box yMax] + $clear - $y}] $x [expr {[$box yMax] + $clear}]]]
    lassign [lindex [lsort -real -index 0 $sides] 0] gap x y
  }
  return [list $x $y]
}

set sized 0
set moved 0
set left 0
foreach net [clock_network_nets] {
  lassign [worst_load_slew $net] worst where
  if {$worst <= $eco_clock_slew_target} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts [format "clock slew: %s at %.1f ps on %s, driven from a port, left" $where $worst [$net getName]]
    incr left
    continue
  }
  set inst [$driver getInst]
  set before [[$inst getMaster] getName]
  set index [lsearch -exact $eco_clock_buffers $before]
  if {$index < 0} {
    puts [format "clock slew: %s at %.1f ps, driver %s not in the list, left" $where $worst $before]
    incr left
    continue
  }
  set input [[$inst findITerm A] getNet]
  lassign [worst_load_slew $input] input_before
  set input_limit [expr {max($eco_clock_slew_target, $input_before)}]
  set start $worst
  set size $before
  foreach master [lrange $eco_clock_buffers $index+1 end] {
    # The net keeps its extracted wire; the timer reduces it again for the new driver.
    $inst swapMaster [[ord::get_db] findMaster $master]
    lassign [worst_load_slew $input] input_worst
    if {$input_worst > $input_limit} {
      $inst swapMaster [[ord::get_db] findMaster $size]
      break
    }
    set size $master
    lassign [worst_load_slew $net] worst where
    if {$worst <= $eco_clock_slew_target} break
  }
  lassign [worst_load_slew $net] worst where
  if {$size ne $before} {
    puts [format "clock slew: %s from %.1f to %.1f ps, %s %s to %s" $where $start $worst \
      [$inst getName] $before $size]
    incr sized
  }
  set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  set above [$input getFirstOutput]
  if {$worst > $eco_clock_slew_target && [llength $loads] == 1 && $above ne "NULL"} {
    lassign [[lindex $loads 0] getAvgXY] ok load_x load_y
    lassign [$driver getAvgXY] ok x y
    if {abs($load_x - $x) + abs($load_y - $y) > [dbu $eco_clock_move_distance]} {
      lassign [$above getAvgXY] ok above_x above_y
      lassign [clear_of_macros [expr {($above_x + $load_x) / 2}] [expr {($above_y + $load_y) / 2}]] new_x new_y
      $inst setLocation $new_x $new_y
      puts [format "clock slew: %s at %.1f ps, %s moved from (%.1f, %.1f) to (%.1f, %.1f) um" $where $worst \
        [$inst getName] [microns $x] [microns $y] [microns $new_x] [microns $new_y]]
      incr moved
      continue
    }
  }
  if {$worst > $eco_clock_slew_target} {
    puts [format "clock slew: %s still at %.1f ps" $where $worst]
    incr left
  }
}
if {$sized || $moved} {
  estimate_parasitics -placement
  read_routed_parasitics
}
puts "clock slew: $sized drivers sized, $moved moved, $left nets left over $eco_clock_slew_target ps"
