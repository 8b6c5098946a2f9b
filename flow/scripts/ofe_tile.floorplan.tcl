# ofe_tile outline, macro columns and east-edge pins

# outline
# The core is one macro column high, a coefficient bank (84 um) on a state bank (42 um), and
# as wide as the macros plus the free area that puts the placed cells at the target utilization.
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set cell_area [std_cell_area]
set free_area [expr {$cell_area * $placed_growth / $utilization}]
set core_height [expr {$core_rows * $row_height}]
if {[info exists fixed_core_width]} {
  set core_width $fixed_core_width
} else {
  set core_width [expr {ceil(($macro_area + $free_area) / $core_height / $site_width) * $site_width}]
}
# The die stands two rows (0.54 um) out from the core on every side, so that the outer rails
# get their vias and no rail or strap touches the die's edge, where pdngen would make it a pin.
set core_box [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
set die_box [list 0 0 [expr {$core_width + 2 * $die_margin}] [expr {$core_height + 2 * $die_margin}]]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]
initialize_floorplan -site $site -die_area $die_box -core_area $core_box
source $platform_dir/openRoad/make_tracks.tcl

# macro columns
# West to east: the red pair around the red lane channel, back to back with the black pair
# around the black lane channel, then the load and unload logic at the port edge. A column's
# pins (its left edge at R0) face its pair's channel, so the first column of a pair is MY.
set column_width 16.72
set free_width [expr {$core_width - 4 * $column_width - $back_gap}]
proc snap_up {value} {
  global site_width
  return [expr {ceil($value / $site_width - 1e-6) * $site_width}]
}
set red_width [expr {[dict get $channel_share red] * $free_width}]
set black_width [expr {[dict get $channel_share black] * $free_width}]
set column_x [list $die_margin]
foreach gap [list $red_width $back_gap $black_width] {
  lappend column_x [snap_up [expr {[lindex $column_x end] + $column_width + $gap}]]
}
set state_height 42.0
# The coefficient bank's lowest M4 pins are routed along its edge, so the bank stands a gap
# of twelve M4 pitches above the state bank, whose obstruction those wires broke at 0.0.
set bank_gap 0.576
# The banks sit on the M4 pitch (48 nm from the die's origin), so that their pins are on track,
# which leaves them 36 nm above the core's lower edge.
set bank_y [expr {ceil($die_margin / 0.048 - 1e-6) * 0.048}]

foreach column $macro_columns x $column_x {
  lassign $column coef_pattern state_pattern orient
  foreach pattern [list $coef_pattern $state_pattern] y [list [expr {$bank_y + $state_height + $bank_gap}] $bank_y] {
    set insts [find_insts $pattern]
    if {[llength $insts] != 1} { flow_fail "macro pattern $pattern matches [llength $insts] instances" }
    place_block [lindex $insts 0] $x $y $orient
  }
}
puts [format "channels: red %.2f um, black %.2f um, port side %.2f um" \
  [expr {[lindex $column_x 1] - [lindex $column_x 0] - $column_width}] \
  [expr {[lindex $column_x 3] - [lindex $column_x 2] - $column_width}] \
  [expr {$die_margin + $core_width - [lindex $column_x 3] - $column_width}]]

# first pin placement
source $::env(FLOW_DIR)/scripts/ofe_tile.pins.tcl
