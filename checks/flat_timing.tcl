# Flat timing of the whole die: ofe_top with every ofe_tile instance as its own netlist and parasitics
set check_name flat_timing
source [file dirname [file normalize [info script]]]/common.tcl

# Boundary pins of every tile, as hierarchical pins of the flat network
proc boundary_pins {tiles} {
  set pins {}
  foreach tile $tiles { lappend pins {*}[get_pins -of_objects $tile] }
  return $pins
}

# parasitics: the top's, then the tile's under each instance
proc read_parasitics {tiles top_spef tile_spef} {
  set log [captured {
    read_spef $top_spef
    foreach tile $tiles { read_spef -path [get_full_name $tile] $tile_spef }
  }]
  if {[regexp -all -line {^(Warning|\[WARNING)} $log]} { stop "read_spef warned (above)" }
}

# The port budgets count from the mean clock arrival at the top's registers, as in the top's
# own session, where the tiles and the SRAMs are macros and not among the registers. Flat, the
# tiles' registers would count too: on top run 40 at SS that moved clk's mean from 611 to
# 669 ps and its reference pin into u_tile3, and every clk port budget 58 ps later. While the
# SDC is read, all_registers gives only the clock pins of the top's own standard cells.
proc top_registers_only {body} {
  rename ::sta::all_registers ::sta::flat_all_registers
  proc ::sta::all_registers {args} {
    set registers {}
    set top [sta::top_instance]
    foreach object [::sta::flat_all_registers {*}$args] {
      set inst [expr {[string match "*Pin*" [sta::object_type $object]] ? [$object instance] : $object}]
      if {[$inst parent] ne $top} continue
      if {[get_property $inst ref_name] in $::macro_masters} continue
      lappend registers $object
    }
    return $registers
  }
  set failed [catch {uplevel 1 $body} message options]
  rename ::sta::all_registers {}
  rename ::sta::flat_all_registers ::sta::all_registers
  if {$failed} { return -options $options $message }
}

# the worst paths, one an endpoint, each as a note: through the tiles' boundary pins, or anywhere
proc note_worst_paths {item ends} {
  foreach path_end $ends {
    note "$::run $item" [format "%.1f ps %s -> %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}

proc report_boundary {tiles side path_count} {
  set label [expr {$side eq "max" ? "setup" : "hold"}]
  set ends [find_timing_paths -path_delay $side -through [boundary_pins $tiles] \
    -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} { stop "no $label path crosses a tile boundary" }
  note_worst_paths boundary_$label $ends
  set worst [get_property [lindex $ends 0] slack]
  verdict [expr {$worst >= $::slack_limit}] "$::run boundary_${label}_wns" [format "%.1f ps" $worst] ">= $::slack_limit ps"
}

run_check {
  set mode [setting MODE func]
  set corner [setting CORNER SS]
  if {$mode ni {func shift}} { stop "MODE is func or shift, not $mode" }
  if {$corner ni {SS FF}} { stop "CORNER is SS or FF, not $corner" }
  set run "$mode/$corner"
  set slack_limit [number_setting SLACK_LIMIT 0]
  set path_count [number_setting PATH_COUNT 5]

  # the flow's outputs, or the sign-off run's
  switch [setting SOURCE flow] {
    flow {
      set tile_netlist build/ofe_tile/final.v
      set tile_spef build/ofe_tile/final.spef
      set top_netlist build/ofe_top/final.v
      set top_spef build/ofe_top/final.spef
    }
    signoff {
      set tile_netlist build/signoff/ofe_tile/layout/final.v
      set tile_spef build/signoff/ofe_tile/parasitics/$corner.spef
      set top_netlist build/signoff/ofe_top/layout/final.v
      set top_spef build/signoff/ofe_top/parasitics/$corner.spef
    }
    default { stop "SOURCE is flow or signoff" }
  }
  set tile_netlist [input_file TILE_NETLIST $tile_netlist]
  set tile_spef [input_file TILE_SPEF $tile_spef]
  set top_netlist [input_file TOP_NETLIST $top_netlist]
  set top_spef [input_file TOP_SPEF $top_spef]
  set sdc [input_file SDC flow/sdc/ofe_top.$mode.sdc]
  note $run "tile $tile_netlist $tile_spef"
  note $run "top $top_netlist $top_spef"

  read_kit_libs $corner
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design ofe_top
  set tiles [get_cells -filter "ref_name == ofe_tile" *]
  if {![llength $tiles]} { stop "the top has no ofe_tile instance" }
  note $run "[llength $tiles] tiles ([join [lmap tile $tiles { get_full_name $tile }]]), [llength [get_cells -hierarchical *]] instances"

  read_parasitics $tiles $top_spef $tile_spef

  # The SDC picks its port budgets' reference pin at the clock's mean arrival when it is read,
  # so it comes after the parasitics, which are read again for its set_load.
  set ::clock_tree_built 1
  top_registers_only {
    read_constraints $sdc
  }
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    note "$run reference" "$clock at $pin"
  }
  # The top's SDC derates only its own SRAM masters. The tiles' state banks get the 10% of the
  # tile's SDC, as in the tile's own sign-off.
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
  read_parasitics $tiles $top_spef $tile_spef

  check_annotation $run

  # whole die
  foreach side {max min} label {setup hold} {
    set worst [sta::worst_slack -$side]
    if {abs($worst) > 1e20} { stop "no constrained $label path" }
    set total [sta::total_negative_slack -$side]
    note_worst_paths ${label}_worst [find_timing_paths -path_delay $side -group_path_count $path_count \
      -endpoint_path_count 1 -sort_by_slack]
    verdict [expr {$worst >= $slack_limit}] "$run ${label}_wns" [format "%.1f ps, TNS %.1f ps" $worst $total] ">= $slack_limit ps"
  }

  # paths into and out of the tiles
  report_boundary $tiles max $path_count
  report_boundary $tiles min $path_count
}
