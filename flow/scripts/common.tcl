# Shared procedures of the OpenROAD stages

source $::env(FLOW_DIR)/scripts/platform.tcl
set design $::env(DESIGN)
set out $::env(OUT_DIR)
foreach stage {synth floorplan place scan cts route checks} {
  set settings $::env(FLOW_DIR)/settings/$design/$stage.tcl
  if {[file exists $settings]} { source $settings }
}
# A run repeats exactly only at one thread count, so each design has its own.
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : $flow_threads}]
# liberty lines that OpenSTA skips: output-port timing groups in the kit's SIMPLE libraries
suppress_message STA 1212

proc flow_fail {message} {
  puts "FLOW-FAIL: $message"
  exit 1
}

# kit views, and hardened blocks' own views, at one corner
proc read_views {corner} {
  global tech_lef cell_lefs macro_lefs block_views
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach lef $macro_lefs { read_lef $lef }
  foreach lib [concat [corner_libs $corner] [macro_libs]] { read_liberty $lib }
  foreach {lef lib} [block_views $corner] {
    read_lef $lef
    read_liberty $lib
  }
}

proc load_checkpoint {name {corner SS}} {
  global out
  read_views $corner
  read_db $out/$name.odb
  bar_cells
}

# The kit's x1p and xp sizes stay barred in every stage as in synthesis, or the HB delay
# cells come in as port and hold buffers.
proc bar_cells {} {
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7*}]
}

# A constraint that names nothing only warns in OpenSTA, so the log is searched for it.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set misses [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.$} $log]
  if {$misses} {
    flow_fail "$sdc names $misses objects that do not exist"
  }
}

# Every endpoint must be timed and every register clocked. Only endpoints that the level's
# settings name, each with its reason, may stay unconstrained.
proc check_constraints {} {
  global unconstrained_waived
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set log [utl::teeStringEnd]
  set faults {}
  set waived 0
  set section ""
  foreach line [split $log "\n"] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
      if {![string match "unconstrained endpoint*" $section]} { lappend faults $line }
      continue
    }
    if {[string match "unconstrained endpoint*" $section] && [regexp {^\s+(\S+)$} $line -> endpoint]} {
      if {[regexp -- $unconstrained_waived $endpoint]} { incr waived } else { lappend faults "unconstrained endpoint $endpoint" }
    }
  }
  if {$waived} { puts "unconstrained endpoints waived by the settings: $waived" }
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] { puts "check_setup: $fault" }
    flow_fail "check_setup: [llength $faults] faults"
  }
}

proc set_layer_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

proc write_checkpoint {name} {
  global out
  write_db $out/$name.odb.tmp
  file rename -force $out/$name.odb.tmp $out/$name.odb
}

proc report_stage {name} {
  global out
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/$name.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $out/$name.hold.rpt
  set wns [sta::worst_slack -max]
  set whs [sta::worst_slack -min]
  set tns [sta::total_negative_slack -max]
  set f [open $out/$name.summary w]
  puts $f [format "wns_ps %.1f" $wns]
  puts $f [format "tns_ps %.1f" $tns]
  puts $f [format "hold_ps %.1f" $whs]
  puts $f "cells [llength [get_cells *]]"
  puts $f [format "slvt_share %.3f" [slvt_share]]
  puts $f [format "std_area_um2 %.1f" [std_cell_area]]
  puts $f [format "utilization %.4f" [utilization]]
  close $f
  puts [exec cat $out/$name.summary]
}

# SLVT cells over all standard cells
proc slvt_share {} {
  set all 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr all
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  return [expr {$all ? double($slvt) / $all : 0.0}]
}

proc std_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double($area) / $units / $units}]
}

# standard cells (taps and buffers included) over the core less the macros
proc utilization {} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  set macro_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY] / $units / $units}]
    }
  }
  return [expr {[std_cell_area] / ($core_area - $macro_area)}]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Place a macro by the lower left corner of its outline, fixed.
proc place_block {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * [dbu $x] - [$box xMin]}] [expr {2 * [dbu $y] - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

proc find_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    # names keep the netlist's escapes, as in g_state_bank\[0\].u_state.u_ram
    if {[regexp -- $pattern [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
  }
  return $found
}

# Macros and blocks must lie in the core, on the grid, apart, and in an allowed orientation.
proc check_macros {} {
  global macro_orients
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {[dbu 0.001]}]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
    if {[$inst getOrient] ni $macro_orients} { lappend faults "$name is [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "$name is off the manufacturing grid" }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach faults_of_pins [macro_pin_faults $inst] { lappend faults $faults_of_pins }
  }
  if {[llength $faults]} {
    foreach fault $faults { puts "macro placement: $fault" }
    flow_fail "[llength $faults] macro placement faults"
  }
}

# Each signal pin of a macro must sit on a track of its layer, or the router cannot reach it.
proc macro_pin_faults {inst} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set flip_x [expr {$orient in {MY R180}}]
  set flip_y [expr {$orient in {MX R180}}]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer eq "NULL"} continue
        set grid [$block findTrackGrid $layer]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set local [expr {([$geometry yMin] + [$geometry yMax]) / 2}]
          set center [expr {$flip_y ? [$box yMax] - $local : [$box yMin] + $local}]
          set tracks [$grid getGridY]
        } else {
          set local [expr {([$geometry xMin] + [$geometry xMax]) / 2}]
          set center [expr {$flip_x ? [$box xMax] - $local : [$box xMin] + $local}]
          set tracks [$grid getGridX]
        }
        if {$center ni $tracks} {
          return [list "[$inst getName]/[$mterm getName] is off the [$layer getName] tracks"]
        }
      }
    }
  }
  return {}
}

# Every supply pin must be on a supply net, and each supply net's grid must reach its pins.
proc check_supplies {args} {
  set block [ord::get_db_block]
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  if {[llength $loose]} {
    foreach pin [lrange $loose 0 19] { puts "unconnected supply pin: $pin" }
    flow_fail "[llength $loose] supply pins are not connected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args} message]} {
      flow_fail "check_power_grid $net: $message"
    }
  }
}

# The worst setup paths, one line each: slack, logic depth, start and end.
proc report_worst_paths {file count} {
  set f [open $file w]
  puts $f [format "%9s %6s  %s" slack_ps depth "startpoint -> endpoint"]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set depth 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [get_property $pin is_port] == 0} { incr depth }
    }
    puts $f [format "%9.1f %6d  %s -> %s" [get_property $path_end slack] $depth \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  close $f
}

# Buffer tree for a high-fanout net, from the cells' present locations. The loads are halved
# across the wider side of their box until a group fits one buffer, and each level's buffers
# are the loads of the next. A block pin gets a buffer of its own, on a net that repair
# leaves alone, because a block's pin may carry more load than any buffer is allowed to drive.
proc buffer_tree {net_name master_name fanout} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set master [[ord::get_db] findMaster $master_name]
  set loads {}
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lassign [$iterm getAvgXY] ok x y
      set branch [tree_buffer $block $master $net ${net_name}_block_[incr count] $x $y [list $iterm]]
      [$branch getNet] setDoNotTouch 1
      continue
    }
    set box [$inst getBBox]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }

  set level 0
  while {[llength $loads] > $fanout} {
    incr level
    set count 0
    set next {}
    foreach group [split_loads $loads $fanout] {
      set x 0
      set y 0
      set iterms {}
      foreach load $group {
        set x [expr {$x + [lindex $load 0]}]
        set y [expr {$y + [lindex $load 1]}]
        lappend iterms [lindex $load 2]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set branch [tree_buffer $block $master $net ${net_name}_tree${level}_[incr count] $x $y $iterms]
      lappend next [list $x $y [[$branch getInst] findITerm A]]
    }
    puts "buffer tree $net_name level $level: [llength $next] buffers"
    set loads $next
  }
}

proc split_loads {loads fanout} {
  if {[llength $loads] <= $fanout} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $loads]
  # halves in whole groups, so the leaves come out full
  set half [expr {(([llength $loads] + $fanout - 1) / $fanout + 1) / 2 * $fanout}]
  return [concat [split_loads [lrange $sorted 0 $half-1] $fanout] [split_loads [lrange $sorted $half end] $fanout]]
}

# One buffer of a tree at (x, y): its input on the parent net, its output on a new net
# that takes over the given loads. Returns the buffer's output terminal.
proc tree_buffer {block master parent name x y iterms} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # SPEF gives an instance and a net of one name a single index, so the net is named apart.
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return [$buffer findITerm Y]
}
