# Holds a placed database and the flow's settings to the floorplan and scan targets.
# Usage: openroad -exit check_floorplan.tcl, with DESIGN, OUT_DIR and CHECKPOINT set.
source $::env(FLOW_DIR)/scripts/backend.tcl

# Scan inputs reached from a net, through buffers (port buffers, hold buffers on SI)
proc scan_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
      lappend sinks [list $inst $pin]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend sinks {*}[scan_sinks $output] }
    }
  }
  return $sinks
}

# A net and the nets that buffers repeat it on
proc buffered_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend nets {*}[buffered_nets $output] }
    }
  }
  return $nets
}
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach {lef lib} [block_views SS] { read_lef $lef }
read_db $::env(CHECKPOINT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# utilization
# Fillers and decaps (CORE SPACER) fill a routed database's rows, so they are taken back out.
set spacer_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} { set spacer_area [expr {$spacer_area + double([$master getWidth]) * [$master getHeight]}] }
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set measured [expr {[utilization] * (1 - $spacer_area / $units / $units / [std_cell_area])}]
verdict utilization [expr {abs($measured - $utilization) <= $utilization_tolerance}] \
  [format "%.1f%% of the free core, target %.1f%% within %.1f" [expr {100 * $measured}] \
    [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]

lassign $macro_halo halo_x halo_y
# macros: legal, on track, in the planned orientation and against the core edge where planned
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set faults {}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  if {[$inst getOrient] ni $macro_orients} { lappend faults "$name is [$inst getOrient]" }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name leaves the core"
  }
  if {[$box xMin] % [dbu 0.001] || [$box yMin] % [dbu 0.001]} { lappend faults "$name is off the manufacturing grid" }
  foreach fault [macro_pin_faults $inst] { lappend faults $fault }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
foreach {pattern orient edges} $macro_plan {
  set found [find_insts $pattern]
  if {![llength $found]} { lappend faults "no macro matches $pattern" }
  foreach inst $found {
    set name [string map {\\ {}} [$inst getName]]
    if {[$inst getOrient] ne $orient} { lappend faults "$name is [$inst getOrient], planned $orient" }
    set box [$inst getBBox]
    foreach edge $edges {
      switch $edge {
        west  { set gap [expr {[$box xMin] - [$core xMin]}] }
        east  { set gap [expr {[$core xMax] - [$box xMax]}] }
        south { set gap [expr {[$box yMin] - [$core yMin]}] }
        north { set gap [expr {[$core yMax] - [$box yMax]}] }
      }
      # Against the edge means that no row of cells fits between the macro and the edge: rows
      # are cut back by the halo, so the strip may be as wide as the halo plus less than a row.
      set edge_halo [expr {$edge in {west east} ? $halo_x : $halo_y}]
      if {$gap < 0 || $gap >= [dbu [expr {$edge_halo + $row_height}]]} { lappend faults "$name stands [microns $gap] um off the $edge core edge" }
    }
  }
}
verdict macros [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 9] "; "] : "[llength $macros] macros legal, on track and as planned"}]

# keep-outs: no standard cell and no row inside a macro's halo
lassign $macro_halo halo_x halo_y
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - [dbu $halo_x]}]
  set y0 [expr {[$box yMin] - [dbu $halo_y]}]
  set x1 [expr {[$box xMax] + [dbu $halo_x]}]
  set y1 [expr {[$box yMax] + [dbu $halo_y]}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      lappend intruders "row [$row getName] by [$inst getName]"
    }
  }
}
# Global placement leaves cells unlegalized and free to overlap a halo, so cells are judged
# only on a legalized database; the rows are judged on every one.
set legalized [expr {![string match *global_place* [file tail $::env(CHECKPOINT)]]}]
foreach cell [expr {$legalized ? [$block getInsts] : {}}] {
  if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
  set cell_box [$cell getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$cell_box xMin] < [$box xMax] + [dbu $halo_x] && [$box xMin] - [dbu $halo_x] < [$cell_box xMax] &&
        [$cell_box yMin] < [$box yMax] + [dbu $halo_y] && [$box yMin] - [dbu $halo_y] < [$cell_box yMax]} {
      lappend intruders "[$cell getName] by [$inst getName]"
    }
  }
}
verdict keep_outs [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "[llength $intruders] intrusions, e.g. [lindex $intruders 0]" : "halo $halo_x x $halo_y um clear around every macro[expr {$legalized ? {} : { (rows only, before legalization)}}]"}]

# pin sides and layers
set die [$block getDieArea]
set misplaced {}
set signal_top [layer_number [lindex $signal_layers end]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply} {
        if {[$layer getName] ne $supply_pin_layer} { lappend misplaced "$name on [$layer getName]" }
        continue
      }
      if {[$layer getRoutingLevel] > $signal_top} { lappend misplaced "$name on [$layer getName]" }
      set sides {}
      if {[$box xMin] <= [$die xMin]} { lappend sides west }
      if {[$box xMax] >= [$die xMax]} { lappend sides east }
      if {[$box yMin] <= [$die yMin]} { lappend sides south }
      if {[$box yMax] >= [$die yMax]} { lappend sides north }
      set wanted {}
      foreach {pattern side} $pin_sides {
        if {[string match $pattern $name]} { set wanted $side; break }
      }
      if {$wanted eq "" || $wanted ni $sides} { lappend misplaced "$name on [join $sides ,] (planned $wanted)" }
    }
  }
}
verdict pins [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] faults, e.g. [join [lrange $misplaced 0 4] {; }]" : "[llength [$block getBTerms]] ports on their planned edges and layers"}]

# routing layers of the grid and of any wires so far
set too_high {}
set supply_top_layer_level [layer_number [lindex $supply_layers end]]
foreach net [$block getNets] {
  set limit [expr {[$net isSpecial] ? $supply_top_layer_level : $signal_top}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} { lappend too_high "[$net getName] on [$layer getName]" }
    }
  }
}
verdict layers [expr {![llength $too_high]}] \
  [expr {[llength $too_high] ? [join [lrange [lsort -unique $too_high] 0 4] "; "] : "signals up to [lindex $signal_layers end], supplies up to [lindex $supply_layers end]"}]

# scan readiness
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { lappend scan_flops $inst; continue }
  if {[regexp {^(DFF|DHL|DLL|ASYNC_DFF|SDFL)} $master]} {
    set exempt 0
    foreach pattern $scan_exempt {
      if {[regexp -- $pattern [string map {\\ {}} [$inst getName]]]} { set exempt 1 }
    }
    if {!$exempt} { lappend plain "[$inst getName] ($master)" }
  }
}
set chain_ports 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]]} { incr chain_ports }
}
verdict scan [expr {![llength $plain] && $chain_ports == $scan_chains && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, [llength $plain] plain flops[expr {[llength $plain] ? " (e.g. [lindex $plain 0])" : ""}], $chain_ports scan_in ports for $scan_chains planned chains"

# scan chains
# Databases up to placement have none of the chains that the scan stage stitches, so those
# scan_in ports drive nothing. From the scan stage on, each chain is followed from its scan_in
# port through SI and QN to its scan_out port, on one clock, and every scan flop but the
# excluded ones must lie on exactly one chain.
set stage [file rootname [file tail $::env(CHECKPOINT)]]
if {$stage in {floorplan pdn global_place place}} {
  set loaded {}
  foreach index [concat {*}[dict values $scan_plan]] {
    if {[llength [[[$block findBTerm "scan_in\[$index\]"] getNet] getITerms]]} { lappend loaded "scan_in\[$index\]" }
  }
  verdict scan_chains [expr {![llength $loaded]}] [expr {[llength $loaded] ? "stitched before the scan stage: [join $loaded {, }] drive pins" : "not stitched before the scan stage"}]
} else {
  set faults {}
  set on_chain {}
  set lengths {}
  for {set index 0} {$index < $scan_chains} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set length 0
    set clocks {}
    set through ""
    while {1} {
      set sinks [scan_sinks $net]
      if {[llength $sinks] != 1} {
        if {$net ne $out_net} { lappend faults "chain $index stops after $length flops at [$net getName] with [llength $sinks] scan loads" }
        break
      }
      lassign [lindex $sinks 0] inst pin
      if {[[$inst getMaster] isBlock]} {
        if {![regexp {^scan_in\[(\d+)\]$} $pin -> local] ||
            $out_net ni [buffered_nets [[$inst findITerm "scan_out\[$local\]"] getNet]]} {
          lappend faults "chain $index does not run straight through [$inst getName]"
        }
        set through "through [$inst getName] chain $local"
        lappend clocks [clock_root $inst clk]
        break
      }
      if {[dict exists $on_chain $inst]} {
        lappend faults "chain $index meets [$inst getName] a second time"
        break
      }
      dict set on_chain $inst $index
      lappend clocks [clock_root $inst]
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$out_net in [buffered_nets $net]} break
    }
    if {[llength [lsort -unique $clocks]] != 1} { lappend faults "chain $index has clocks [lsort -unique $clocks]" }
    lappend lengths [expr {$through eq "" ? "$length on [lindex $clocks 0]" : $through}]
  }
  set missing 0
  set excluded 0
  foreach inst $scan_flops {
    set left_out 0
    foreach pattern $scan_excluded {
      if {[regexp -- $pattern [string map {\\ {}} [$inst getName]]]} { set left_out 1 }
    }
    if {$left_out} {
      incr excluded
      if {[dict exists $on_chain $inst]} { lappend faults "[$inst getName] is excluded but on chain [dict get $on_chain $inst]" }
    } elseif {![dict exists $on_chain $inst]} {
      incr missing
    }
  }
  if {$missing} { lappend faults "$missing scan flops on no chain" }
  verdict scan_chains [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] :
    "$scan_chains chains from scan_in to scan_out ([join $lengths {, }]), $excluded excluded flops off the chains"}]
}

source $::env(FLOW_DIR)/scripts/$design.checks.tcl

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
