# Supply feed points of the top at the SoC's bumps
# The SoC feeds each rail from bumps about 50 um apart. The bumps stand over every other M9
# strap of their rail, 50 um apart along it, with the two rails' rows 25 um apart, and each
# bump's 16 um pad feeds the strap at three points under it. The points go to a TOML file
# that the top's sign-off configuration includes as [power] sources.
source $::env(FLOW_DIR)/scripts/common.tcl
read_db $out/pdn.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]

set bump_layer M9
set bump_pitch 50.0
set pad_size 16.0
set point_step 6.0
set row_offsets {VDD 25.0 VSS 50.0}

proc strap_centers {net_name layer_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set centers {}
  set vertical 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      set vertical [expr {[$box getDY] > [$box getDX]}]
      if {$vertical} {
        lappend centers [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      } else {
        lappend centers [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return [list $vertical [lsort -real -unique $centers]]
}

set out_file [open $out/bumps.toml w]
puts $out_file "# Supply feed points under the bumps' pads, written by flow/scripts/bump_sources.tcl"
puts $out_file "# from the top's grid (build/ofe_top/pdn.odb). Do not edit; run 'make bumps'."
puts $out_file "\[power\]"
set half [expr {$pad_size / 2}]
lassign $die_box die_x0 die_y0 die_x1 die_y1
foreach net_name {VDD VSS} {
  lassign [strap_centers $net_name $bump_layer] vertical centers
  if {[llength $centers] < 2} { flow_fail "$net_name has [llength $centers] straps on $bump_layer" }
  set points {}
  set bumps 0
  set along_start [dict get $row_offsets $net_name]
  foreach center [lmap {first second} $centers { set first }] {
    if {$vertical} { set low $die_x0; set high $die_x1 } else { set low $die_y0; set high $die_y1 }
    if {$center - $half < $low || $center + $half > $high} continue
    if {$vertical} { set along_end $die_y1 } else { set along_end $die_x1 }
    for {set along $along_start} {$along + $half <= $along_end} {set along [expr {$along + $bump_pitch}]} {
      incr bumps
      foreach shift [list -$point_step 0 $point_step] {
        set position [expr {$along + $shift}]
        if {$vertical} {
          lappend points [format {["%s", %.3f, %.3f]} $bump_layer $center $position]
        } else {
          lappend points [format {["%s", %.3f, %.3f]} $bump_layer $position $center]
        }
      }
    }
  }
  if {!$bumps} { flow_fail "no bump of $net_name fits the die" }
  puts $out_file "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  puts "$net_name: $bumps bumps, [llength $points] feed points"
}
close $out_file
