# Last setup misses mended by Vt swaps on the routed, extracted database
# The eco stage's repair is followed by a full detailed route, which cost the tile 6 to 11 ps
# of setup on a few multiplier paths (runs 33 and 34). A Vt swap keeps a cell's footprint and
# pins, so the routing and its extraction stand (the SPEF holds wires only). Each setup path
# at SS under trim_setup_margin gets its cells swapped to the SLVT flavour, one at a time, from
# the endpoint back; a swap is kept only if the path's endpoint gains and the worst hold slack
# at FF stays at or above trim_hold_margin, or at its value before the swap where that was
# already lower. The database and its exports are then written again under the same names,
# with the final reports.
source $::env(FLOW_DIR)/scripts/backend.tcl
source $::env(FLOW_DIR)/settings/$design/trim.tcl
load_checkpoint_corners final
set ::clock_tree_built 1
read_constraints $::env(SDC)
foreach corner {SS FF} { read_spef -corner $corner $out/final.spef }
report_stage final_untrimmed

proc slvt_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavour]} { return "" }
  set twin [[ord::get_db] findMaster ${stem}SL]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

proc worst_hold {} {
  return [sta::worst_slack -min]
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
    set endpoint [get_pins $endpoint_name]
    foreach cell $cells {
      if {[get_property $endpoint slack_max] >= $trim_setup_margin} break
      set inst [[ord::get_db_block] findInst $cell]
      if {$inst eq "NULL" || [dict exists $tried [$inst getName]]} continue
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

write_def $out/final.def
write_verilog $out/final.v
write_checkpoint final
check_constraints
report_stage final
report_worst_paths $out/final.paths.rpt 30
report_clock_latencies $out/final.clock.rpt {SS FF}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final.drv.rpt
