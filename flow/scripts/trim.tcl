# Last setup misses mended by Vt swaps on the routed, extracted database
# The eco stage's repair is followed by a full detailed route, which cost the tile 6 to 11 ps
# of setup on a few multiplier paths (runs 33 and 34). A Vt swap keeps a cell's footprint and
# pins, so the routing and its extraction stand (the SPEF holds wires only). Each setup path
# at SS under trim_setup_margin gets its cells swapped to the SLVT flavour, one at a time, from
# the endpoint back; a swap is kept only if the path's endpoint gains and the worst hold slack
# at FF stays at or above trim_hold_margin, or at its value before the swap where that was
# already lower. The database and its exports are then written again under the same names,
# with the final reports. Slew and hold misses are then mended in the same way.
source $::env(FLOW_DIR)/scripts/backend.tcl
source $::env(FLOW_DIR)/scripts/repair_procs.tcl
source $::env(FLOW_DIR)/settings/$design/trim.tcl
load_checkpoint_corners final
set ::clock_tree_built 1
# The SDC comes after the extraction (see final.tcl), which is then read again.
foreach corner {SS FF} { read_spef -corner $corner $out/final.spef }
read_constraints $::env(SDC)
foreach corner {SS FF} { read_spef -corner $corner $out/final.spef }
report_stage final_untrimmed

proc slvt_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavour]} { return "" }
  set twin [[ord::get_db] findMaster ${stem}SL]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# A path's endpoint is a pin or, on an output path, a port.
proc endpoint_object {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} { return $pin }
  set port [get_ports -quiet $name]
  if {![llength $port]} { flow_fail "trim: no pin or port $name" }
  return $port
}

proc worst_hold {} {
  return [sta::worst_slack -min]
}

# In an ECO revision the clock tree is frozen (KEEP_CLOCK_TREE=1, from the Makefile's
# automotive rules): no cell that drives a clock net changes its flavour.
set keep_clock_tree [expr {[info exists ::env(KEEP_CLOCK_TREE)] && $::env(KEEP_CLOCK_TREE)}]
proc frozen_cell {inst} {
  if {!$::keep_clock_tree} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

set swapped 0
set tried [dict create]
for {set round 0} {$round < $trim_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count $trim_paths -endpoint_path_count 1 \
    -slack_max $trim_setup_margin -sort_by_slack]
  if {![llength $ends]} break
  # Path ends go stale once a swap changes the timing, so their cells are read out first.
  set paths {}
  foreach path_end $ends {
    set cells {}
    foreach point [lreverse [get_property $path_end points]] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    lappend paths [list [get_full_name [get_property $path_end endpoint]] $cells]
  }
  set kept 0
  foreach path $paths {
    lassign $path endpoint_name cells
    set endpoint [endpoint_object $endpoint_name]
    foreach cell $cells {
      if {[get_property $endpoint slack_max] >= $trim_setup_margin} break
      set inst [[ord::get_db_block] findInst $cell]
      if {$inst eq "NULL" || [dict exists $tried [$inst getName]] || [frozen_cell $inst]} continue
      dict set tried [$inst getName] 1
      set master [$inst getMaster]
      set twin [slvt_twin [$master getName]]
      if {$twin eq ""} continue
      set setup_before [get_property $endpoint slack_max]
      set hold_before [worst_hold]
      $inst swapMaster $twin
      set hold_after [worst_hold]
      if {[get_property $endpoint slack_max] <= $setup_before ||
          $hold_after < min($trim_hold_margin, $hold_before)} {
        $inst swapMaster $master
      } else {
        puts [format "trim: %s %s to %s, %s setup %.1f to %.1f ps, hold %.1f to %.1f ps" [$inst getName] \
          [$master getName] [$twin getName] [get_full_name $endpoint] $setup_before \
          [get_property $endpoint slack_max] $hold_before $hold_after]
        incr swapped
        incr kept
      }
    }
  }
  if {!$kept} break
}
puts "trim: $swapped cells swapped to SLVT"

# Slew misses get the SLVT flavour on their net's driver, kept if the pin's slew falls and
# hold holds as above.

set quickened 0
set sped [dict create]
foreach name [slew_violators] {
  set pin [get_pins $name]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} continue
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
  if {$inst eq "NULL" || [dict exists $sped [$inst getName]] || [frozen_cell $inst]} continue
  set master [$inst getMaster]
  set twin [slvt_twin [$master getName]]
  if {$twin eq ""} continue
  set slew_before [get_property $pin slew_max]
  set hold_before [worst_hold]
  $inst swapMaster $twin
  set hold_after [worst_hold]
  if {[get_property $pin slew_max] >= $slew_before || $hold_after < min($trim_hold_margin, $hold_before)} {
    $inst swapMaster $master
  } else {
    puts [format "trim: %s %s to %s, %s slew %.1f to %.1f ps, hold %.1f to %.1f ps" [$inst getName] \
      [$master getName] [$twin getName] $name $slew_before [get_property $pin slew_max] $hold_before $hold_after]
    dict set sped [$inst getName] 1
    incr quickened
  }
}
puts "trim: $quickened drivers swapped to SLVT for slew"

# Hold misses at FF get the slower flavour (SLVT to LVT, LVT to RVT) on the cells between
# their start and end, from the start on. A swap is kept only if the endpoint gains and the
# setup slack through the cell stays at or above trim_setup_margin, or at its value before the
# swap where that was already lower.
proc slower_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} { return "" }
  set twin [[ord::get_db] findMaster $stem[expr {$flavour eq "SL" ? "L" : "R"}]]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

proc setup_through {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}

set slowed 0
set tried [dict create]
for {set round 0} {$round < $trim_rounds} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count $trim_paths -endpoint_path_count 1 \
    -slack_max $trim_hold_target -sort_by_slack]
  if {![llength $ends]} break
  set paths {}
  foreach path_end $ends {
    set cells {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[lsearch -exact $cells $cell] < 0} { lappend cells $cell }
    }
    # the launching and capturing registers keep their flavour
    set endpoint_name [get_full_name [get_property $path_end endpoint]]
    set startpoint [get_property $path_end startpoint]
    if {![get_property $startpoint is_port]} { set cells [lrange $cells 1 end] }
    set cells [lrange $cells 0 end-1]
    lappend paths [list $endpoint_name $cells]
  }
  set kept 0
  foreach path $paths {
    lassign $path endpoint_name cells
    set endpoint [endpoint_object $endpoint_name]
    foreach cell $cells {
      if {[get_property $endpoint slack_min] >= $trim_hold_target} break
      set inst [[ord::get_db_block] findInst $cell]
      if {$inst eq "NULL" || [dict exists $tried [$inst getName]] || [dict exists $sped [$inst getName]] ||
          [frozen_cell $inst]} continue
      dict set tried [$inst getName] 1
      set master [$inst getMaster]
      set twin [slower_twin [$master getName]]
      if {$twin eq ""} continue
      set hold_before [get_property $endpoint slack_min]
      set setup_before [setup_through $inst]
      set slew_count [sta::max_slew_violation_count]
      $inst swapMaster $twin
      set setup_after [setup_through $inst]
      if {[get_property $endpoint slack_min] <= $hold_before ||
          $setup_after < min($trim_setup_margin, $setup_before) ||
          [sta::max_slew_violation_count] > $slew_count} {
        $inst swapMaster $master
      } else {
        puts [format "trim: %s %s to %s, %s hold %.1f to %.1f ps, setup through it %.1f to %.1f ps" \
          [$inst getName] [$master getName] [$twin getName] $endpoint_name $hold_before \
          [get_property $endpoint slack_min] $setup_before $setup_after]
        incr slowed
        incr kept
      }
    }
  }
  if {!$kept} break
}
puts "trim: $slowed cells swapped to a slower flavour for hold"

write_def $out/final.def
write_verilog $out/final.v
write_checkpoint final
check_constraints
report_stage final
report_worst_paths $out/final.paths.rpt 30
report_clock_latencies $out/final.clock.rpt {SS FF}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final.drv.rpt
