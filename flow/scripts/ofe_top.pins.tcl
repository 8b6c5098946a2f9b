# ofe_top pins: AXI4, clk and rst_n on the south edge under the spine, AHB-Lite pins on the
# west edge beside the south strip, scan pins on the west edge at the mouth of the left tiles'
# channel, none north or east

set tile_master [[ord::get_db] findMaster ofe_tile]
set block [ord::get_db_block]
set upper_tile [lindex [find_insts [lindex $tile_plan 0]] 0]
set channel_top [microns [[$upper_tile getBBox] yMin]]
set channel_bottom [expr {$channel_top - $tile_channel}]
set core [$block getCoreArea]
set spine_west [microns [expr {[$core xMin] + [$tile_master getWidth]}]]
set spine_east [microns [expr {[$core xMax] - [$tile_master getWidth]}]]

# The register file went to the south strip in run 36's first placement, and with the AHB
# pins at the channel mouth three of its nets had to round the lower tile by the spine (up to
# 458 ps of wire on the hclk path to ahb_hreadyout). The AHB group therefore sits on the west
# edge of the south strip, where a register file in the strip or the spine reaches it without
# crossing a tile.
set strip_top [expr {$channel_bottom - [microns [$tile_master getHeight]] - 1.0}]
set strip_bottom [expr {[microns [$core yMin]] + 1.0}]

set south_pins {}
set fabric_pins {}
set scan_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[string match m_axi_* $name] || $name in {clk rst_n}} {
    lappend south_pins $name
  } elseif {[string match ahb_* $name] || $name in {hclk hresetn irq}} {
    lappend fabric_pins $name
  } else {
    lappend scan_pins $name
  }
}
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact $south_pins clk] \
  -region bottom:$spine_west-$spine_east
set_io_pin_constraint -pin_names $fabric_pins -region left:$strip_bottom-$strip_top
set_io_pin_constraint -pin_names $scan_pins -region left:$channel_bottom-$channel_top

# clk alone at the middle of the spine's south edge
# Run 30's one detailed-route violation was M5 spacing between the clock tree's wire into clk
# and m_axi_bid[0]'s pin on the next track, so no other pin comes within clk_clearance of it.
# Its x is snapped to the M5 pin grid, whose centres stand 12 nm off a 48 nm pitch.
set clk_clearance 1.0
set clk_x [expr {round(((($spine_west + $spine_east) / 2.0) - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M5 -location [list $clk_x 0.042] -pin_size {0.024 0.084}
set clk_window [format "bottom:%.3f-%.3f" [expr {$clk_x - $clk_clearance}] [expr {$clk_x + $clk_clearance}]]

# The scan group's 45 pins share a 10 um mouth on M4 and M6.
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 1 -min_distance_in_tracks \
  -exclude top:* -exclude right:* -exclude $clk_window
