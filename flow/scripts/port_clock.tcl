# Port registers' clocks brought near their mean
# The port budgets count from the mean clock arrival at the registers on port paths, and a
# register far from it takes the difference out of its budget. One that arrives late moves
# to the nearby leaf of the tree whose own arrival is nearest the mean.

proc report_points {text column} {
  set points {}
  foreach line [split $text "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] > $column && [string match */* [lindex $fields $column]]} {
      lappend points [lindex [split [lindex $fields $column] /] 0]
    }
  }
  return $points
}

with_output_to_variable text {
  report_checks -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1 -format end
}
set port_registers [report_points $text 0]
with_output_to_variable text {
  report_checks -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1 -format summary
}
set port_registers [lsort -unique [concat $port_registers [report_points $text 0]]]
set arrivals [dict create]
foreach name $port_registers {
  set pin [get_pins -quiet $name/CLK]
  if {[llength $pin]} { dict set arrivals $name [get_property $pin arrival_max_rise] }
}
if {![dict size $arrivals]} { flow_fail "no port registers found" }
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / double([dict size $arrivals])}]
puts [format "port clocks: %d registers, mean arrival %.1f ps" [dict size $arrivals] $mean]

# The net that a leaf's buffers hang from: a clock gate's output, an inverter's or the clock
# port's net. Only buffers are passed, so two leaves of one source have one polarity.
proc leaf_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [$net getName] }
    set cell [$driver getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} { return [$net getName] }
    set input [[$cell findITerm A] getNet]
    if {$input eq "NULL"} { return [$net getName] }
    set net $input
  }
}

# leaf nets of the tree, their drivers' arrival and the gate or port above them
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} { incr registers }
  }
  if {!$registers} continue
  lassign [$driver getAvgXY] ok x y
  lappend leaves [list $net $x $y [get_property [pin_of $driver] arrival_max_rise] [leaf_source $net]]
}

dict for {name arrival} $arrivals {
  if {$arrival <= $mean + $eco_port_skew_target} continue
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set clock_pin [$inst findITerm CLK]
  set own [$clock_pin getNet]
  lassign [$clock_pin getAvgXY] ok x y
  set own_driver [get_property [pin_of [$own getFirstOutput]] arrival_max_rise]
  set best ""
  set best_gap [expr {abs($arrival - $mean)}]
  # Run 27 moved a gated register onto the ungated tree, which the equivalence check caught,
  # so only leaves below the same gate or port are candidates.
  set own_source [leaf_source $own]
  # The nets above the register's own leaf, up to its gate or port, are candidates too: one
  # buffer stage up is about 20 ps earlier where no other leaf of the gate is (run 28).
  set candidates $leaves
  set net $own
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} break
    set above [$net getFirstOutput]
    if {$above eq "NULL"} break
    lassign [$above getAvgXY] ok above_x above_y
    lappend candidates [list $net $above_x $above_y [get_property [pin_of $above] arrival_max_rise] $own_source]
  }
  foreach leaf $candidates {
    lassign $leaf net leaf_x leaf_y leaf_arrival source
    if {$net eq $own || $source ne $own_source} continue
    if {abs($leaf_x - $x) + abs($leaf_y - $y) > [dbu $eco_port_clock_reach]} continue
    # the pin keeps about the wire delay it had below its own driver
    set gap [expr {abs($leaf_arrival + $arrival - $own_driver - $mean)}]
    if {$gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    puts [format "port clocks: %s at %.1f ps, no nearer leaf" $name $arrival]
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $best
  estimate_parasitics -placement
  read_routed_parasitics
  puts [format "port clocks: %s from %.1f to %.1f ps on %s" $name $arrival \
    [get_property [get_pins $name/CLK] arrival_max_rise] [$best getName]]
}
