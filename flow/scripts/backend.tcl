# Procedures of the stages from the clock tree on
source $::env(FLOW_DIR)/scripts/common.tcl

# Both corners for the stages that repair hold: the slow one first, which reports use as default.
proc load_checkpoint_corners {name} {
  global out tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach lef $macro_lefs { read_lef $lef }
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [concat [corner_libs $corner] [macro_libs]] { read_liberty -corner $corner $lib }
    foreach {lef lib} [block_views $corner] { read_liberty -corner $corner $lib }
  }
  foreach {lef lib} [block_views SS] { read_lef $lef }
  read_db $out/$name.odb
  bar_cells
}

# Clock arrival at the registers and the SRAMs, and hold at the SRAM inputs, at each corner
proc report_clock_latencies {file {corners {}}} {
  global macro_masters
  set sram_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} {
      lappend sram_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    }
  }
  file delete $file
  if {![llength $corners]} { set corners {{}} }
  foreach corner $corners {
    set scene [expr {$corner eq "" ? {} : [list -scenes $corner]}]
    report_clock_latency {*}$scene -digits 1 >> $file
    report_clock_skew -setup {*}$scene -digits 1 >> $file
    report_clock_skew -hold {*}$scene -digits 1 >> $file
    if {[llength $sram_pins]} {
      report_checks -path_delay min {*}$scene -to $sram_pins -group_path_count 3 -digits 1 >> $file
    }
  }
}

# The port that clocks an instance's clock pin, through clock gates, buffers and inverters
proc clock_root {inst {pin CLK}} {
  set net [[$inst findITerm $pin] getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return none
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc late_slew {iterm} {
  set pin [pin_of $iterm]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Buffers of a clock tree from one net down, stopping at clock gates
proc tree_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      lappend found $inst
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend nets $output }
    }
  }
  return $found
}

# Mean late arrival at the register clock pins below a net, clock gates excluded
proc mean_register_arrival {net} {
  set total 0.0
  set count 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      } elseif {![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
        set total [expr {$total + [get_property [pin_of $iterm] arrival_max_rise]}]
        incr count
      }
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# Tree nets whose loads see more than the slew limit. A driver left far from its loads
# (obstruction handling parks some on the far side of a bank column) is moved to their
# median point. A driver already among its loads is cloned, each copy taking the half of
# the loads on its side, so the branch keeps its depth.
proc repair_clock_leaves {slew_limit far} {
  set block [ord::get_db_block]
  set repaired 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    if {![string match BUF* [$master getName]]} continue
    set worst 0.0
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set worst [expr {max($worst, [late_slew $iterm])}]
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $x $y $iterm]
    }
    if {$worst <= $slew_limit || [llength $loads] < 2} continue
    lassign [median_point $loads] x y
    set box [$buffer getBBox]
    if {abs([$box xMin] - $x) + abs([$box yMin] - $y) > [dbu $far]} {
      $buffer setLocation $x $y
      puts [format "%s: %.1f ps, driver moved to its %d loads" [$net getName] $worst [llength $loads]]
    } else {
      set groups {}
      if {[info exists ::clock_split_gap]} { set groups [split_loads_at_gap $loads [dbu $::clock_split_gap]] }
      if {![llength $groups]} { set groups [split_loads $loads [expr {([llength $loads] + 1) / 2}]] }
      lassign $groups near other
      lassign [median_point $near] x y
      $buffer setLocation $x $y
      lassign [median_point $other] x y
      set input [[$buffer findITerm A] getNet]
      # a buffer cloned in an earlier round already has a clone of that name
      set clone_name [$buffer getName]_clone
      set suffix 1
      while {[$block findInst $clone_name] ne "NULL"} { set clone_name [$buffer getName]_clone[incr suffix] }
      set clone [tree_buffer $block $master $input $clone_name $x $y [lmap load $other { lindex $load 2 }]]
      [$clone getNet] setSigType CLOCK
      puts [format "%s: %.1f ps, driver cloned over %d loads" [$net getName] $worst [llength $loads]]
    }
    incr repaired
  }
  return $repaired
}

# With clock_split_gap (um) set, a leaf whose loads fall apart along their wider axis by more
# than that is split at its widest gap, not in halves: in run 37 three of the register file's
# port registers by the AHB pins shared a leaf with registers 110 um away, and its halves each
# kept some of both. Returns the two groups, or nothing where no gap is that wide.
proc split_loads_at_gap {loads gap} {
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set widest 0
  set at -1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set step [expr {[lindex $sorted $i $axis] - [lindex $sorted $i-1 $axis]}]
    if {$step > $widest} { set widest $step; set at $i }
  }
  if {$widest <= $gap} { return {} }
  return [list [lrange $sorted 0 $at-1] [lrange $sorted $at end]]
}

proc median_point {loads} {
  set middle [expr {[llength $loads] / 2}]
  return [list [lindex [lsort -integer [lmap load $loads { lindex $load 0 }]] $middle] \
    [lindex [lsort -integer [lmap load $loads { lindex $load 1 }]] $middle]]
}

# Hang a disconnected SRAM clock pin on the register tree through a buffer of its own,
# placed beside the nearest tree buffer whose input net is early enough for the target. The
# estimate takes 20 ps for the buffer and 0.3 ps a micron of wire to the pin.
proc hang_sram_clock {iterm candidates target master name} {
  set block [ord::get_db_block]
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set best ""
  set best_distance 1e9
  foreach buffer $candidates {
    set box [$buffer getBBox]
    set distance [microns [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]]
    set estimate [expr {[get_property [pin_of [$buffer findITerm A]] arrival_max_rise] + 20 + 0.3 * $distance}]
    if {$estimate <= $target && $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} { flow_fail "no tap on the register tree early enough for $name" }
  set box [$best getBBox]
  set output [tree_buffer $block [[ord::get_db] findMaster $master] [[$best findITerm A] getNet] $name [$box xMin] [$box yMin] [list $iterm]]
  [$output getNet] setSigType CLOCK
  estimate_parasitics -placement
  return [get_property [pin_of $iterm] arrival_max_rise]
}
