# ofe_top outline, tile array, spine SRAMs, link strips and pins

# outline
# Two tile columns around the spine set the width; the height follows from the aspect ratio.
# The tiles stand against the north edge, so what the aspect ratio leaves below the lower
# tiles is a south strip for the AXI master and its pins.
set tile_master [[ord::get_db] findMaster ofe_tile]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
proc snap_down {value grid} { return [expr {floor($value / $grid + 1e-6) * $grid}] }
proc snap_up {value grid} { return [expr {ceil($value / $grid - 1e-6) * $grid}] }
# As in the tile, the core stands two rows in from the die on every side.
set core_width [snap_up [expr {2 * $tile_width + $spine_width}] $site_width]
set die_width [expr {$core_width + 2 * $die_margin}]
set core_height [snap_up [expr {$die_width / $aspect_ratio - 2 * $die_margin}] $row_height]
set die_height [expr {$core_height + 2 * $die_margin}]
set core_box [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
set die_box [list 0 0 $die_width $die_height]
initialize_floorplan -site $site -die_area $die_box -core_area $core_box
source $platform_dir/openRoad/make_tracks.tcl
set core_top [expr {$die_margin + $core_height}]

# tiles
# Blocks sit on the M4 pitch, so the tiles' pins land on the top's tracks. Left tiles face
# east at R0, right tiles are mirrored to face west.
set upper_y [snap_down [expr {$core_top - $tile_height}] 0.048]
set lower_y [snap_down [expr {$upper_y - $tile_channel - $tile_height}] 0.048]
set east_x [snap_down [expr {$die_margin + $core_width - $tile_width}] $site_width]
set south_strip [expr {$lower_y - $die_margin}]
if {$south_strip < 0} { flow_fail "the tiles do not fit the outline" }
foreach {pattern corner} $tile_plan {
  set insts [find_insts $pattern]
  if {[llength $insts] != 1} { flow_fail "tile pattern $pattern matches [llength $insts] instances" }
  set x [expr {[string match *west $corner] ? $die_margin : $east_x}]
  set y [expr {[string match north* $corner] ? $upper_y : $lower_y}]
  place_block [lindex $insts 0] $x $y [expr {[string match *west $corner] ? "R0" : "MY"}]
}
set spine_west [expr {$die_margin + $tile_width}]
set spine_east $east_x
puts [format "outline %.3f x %.3f um (%.3f), spine %.2f um, channel %.2f um, south strip %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$spine_east - $spine_west}] \
  [expr {$upper_y - $lower_y - $tile_height}] $south_strip]

# spine SRAMs
# Two columns hang from the north edge, each set one strip in from its side of the spine.
# The west column is mirrored so its pins face east, the east column faces west.
# As in the tile, each SRAM stands twelve M4 pitches below the one above it. The upper one's
# lowest M4 pin and the wire into it lie 48 nm over its lower edge, and the lower one's M4
# obstruction counts as wide metal, which needs 72 nm.
set sram_gap 0.576
foreach {side patterns} $sram_columns {
  set y $core_top
  set gap 0.0
  foreach pattern $patterns {
    set insts [find_insts $pattern]
    if {[llength $insts] != 1} { flow_fail "SRAM pattern $pattern matches [llength $insts] instances" }
    set inst [lindex $insts 0]
    set width [microns [[$inst getMaster] getWidth]]
    set y [snap_down [expr {$y - $gap - [microns [[$inst getMaster] getHeight]]}] 0.048]
    set gap $sram_gap
    if {$side eq "west"} {
      place_block $inst [snap_up [expr {$spine_west + $link_strip}] $site_width] $y MY
    } else {
      place_block $inst [snap_down [expr {$spine_east - $link_strip - $width}] $site_width] $y R0
    }
  }
}

# first pin placement
source $::env(FLOW_DIR)/scripts/ofe_top.pins.tcl

# a tie cell for each load
# Synthesis maps each constant polarity to one tie cell (hilomap -singleton), which at this
# level fed 42 buffers of constant outputs along the south edge at 653 ps of slew (run 30).
# Each load gets a tie cell of its own here, and global placement sets it beside that load.
foreach tie [list $tie_hi $tie_lo] {
  lassign $tie master port
  set cell [lindex [get_lib_cells */$master] 0]
  repair_tie_fanout -separation 0.5 [get_name [get_property $cell library]]/$master/$port
}
