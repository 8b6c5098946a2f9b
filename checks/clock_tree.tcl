# Clock arrival, skew and slew of one level's routed database at one corner
set check_name clock_tree
source [file dirname [file normalize [info script]]]/common.tcl

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $mean $high]
}

proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    stop "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

run_check {
  set design [setting DESIGN ofe_tile]
  set corner [setting CORNER SS]
  set mode [setting MODE func]
  if {$corner ni {SS FF}} { stop "CORNER is SS or FF, not $corner" }
  set odb [input_file ODB build/$design/final.odb]
  set spef [input_file SPEF build/$design/final.spef]
  set sdc [input_file SDC flow/sdc/$design.$mode.sdc]
  set run "$design $mode/$corner"

  read_kit_lefs
  read_kit_libs $corner
  # The top times its tiles by their Liberty models.
  if {$design eq "ofe_top"} { read_liberty [input_file TILE_LIB build/ofe_tile/ofe_tile_$corner.lib] }
  read_db $odb
  # The SDC picks its port budgets' reference pin at the clock's mean arrival when it is read,
  # so it comes after the parasitics, which are read again for its set_load.
  set log [captured [list read_spef $spef]]
  if {[regexp -all -line {^(Warning|\[WARNING)} $log]} { stop "read_spef warned (above)" }
  set ::clock_tree_built 1
  read_constraints $sdc
  set log [captured [list read_spef $spef]]
  if {[regexp -all -line {^(Warning|\[WARNING)} $log]} { stop "read_spef warned (above)" }
  check_annotation $run

  # clock pins by kind
  # SRAMs and tiles are kept apart from the registers, because the tree clocks both early on
  # purpose: the SRAMs for hold, the tiles by their own insertion delay.
  set kinds {}
  foreach pin [sta::all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {$master in $macro_masters ? "sram" : $master eq "ofe_tile" ? "block" : "register"}]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} { stop "[get_full_name $pin] is reached by [llength $clocks] clocks" }
    dict lappend kinds [get_property $clocks name] $kind $pin
  }
  if {![dict size $kinds]} { stop "no register is clocked" }

  # insertion delay and skew at the registers
  set register_arrival {}
  dict for {clock pins} $kinds {
    set arrivals {}
    foreach {kind pin} $pins {
      if {$kind ne "register"} continue
      set arrival [late_arrival $pin]
      lappend arrivals $arrival
      dict set register_arrival [get_full_name [get_cells -of_objects $pin]] $arrival
    }
    if {![llength $arrivals]} { stop "$clock reaches no register" }
    lassign [spread $arrivals] low mean high
    note "$run $clock insertion" [format "min %.1f mean %.1f max %.1f ps over %d registers" $low $mean $high [llength $arrivals]]
    note "$run $clock skew" [format "%.1f ps at the registers (no limit in the documents)" [expr {$high - $low}]]
    dict set register_mean $clock $mean
  }

  # SRAMs against the registers that launch into them, tiles against the top's registers
  dict for {clock pins} $kinds {
    foreach {kind pin} $pins {
      if {$kind eq "register"} continue
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set arrival [late_arrival $pin]
      if {$kind eq "block"} {
        note "$run $clock block $name" [format "%.1f ps, %+.1f ps from the registers' mean" $arrival [expr {$arrival - [dict get $register_mean $clock]}]]
        continue
      }
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      set launching {}
      foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        # ports and the like have no instance part in their names
        if {![regexp {^(.+)/[^/]+$} [get_full_name $start] -> start_name]} continue
        if {[dict exists $register_arrival $start_name]} { dict set launching $start_name [dict get $register_arrival $start_name] }
      }
      if {![dict size $launching]} { stop "no register launches into $name" }
      lassign [spread [dict values $launching]] low mean high
      note "$run $clock sram $name" [format "%.1f ps, %+.1f ps from the mean of its %d launching registers (%.1f to %.1f)" \
        $arrival [expr {$arrival - $mean}] [dict size $launching] $low $high]
    }
  }

  # slew on the clock nets
  # The SDC holds clock pins to 90 ps with set_max_transition -clock_path, which OpenSTA here
  # reads but never checks (no violator even at a 40 ps limit), so sign-off's electrical check
  # does not see it and this check holds the limit.
  set clock_slew_limit [number_setting CLOCK_SLEW_LIMIT 90]
  set worst 0
  set worst_pin ""
  set counted 0
  set slow 0
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    incr counted
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $clock_slew_limit} { incr slow }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if {!$counted} { stop "no pin on a clock net" }
  verdict [expr {$slow == 0}] "$run clock_slew" \
    [format "max %.1f ps at %s, %d of %d clock pins over" $worst $worst_pin $slow $counted] "${clock_slew_limit} ps"
}
