# ofe_top settings: floorplan, supply grid and pins

# Eight threads: at four, the detailed route took 2 h 22 min and peaked at 34 GB (run 30), so
# no other large job runs beside the top's route.
set flow_threads 8
set aspect_ratio 1.6
set spine_width 100.0
set tile_channel 9.6
set link_strip 10.0
set die_margin 0.54
set macro_halo {1.08 0.54}
set macro_orients {R0 MY}
# tiles by corner, counted from the north-west
set tile_plan {
  {^u_tile0$} north_west
  {^u_tile1$} north_east
  {^u_tile2$} south_west
  {^u_tile3$} south_east
}
# SRAM columns from north to south
set sram_columns {
  west {{^u_ref0\.u_ram$} {^u_tgt0\.u_ram$} {^u_tgt1\.u_ram$}}
  east {{^u_ref1\.u_ram$} {^u_flow_in\.u_ram$} {^u_flow_out\.u_ram$}}
}
# tiles whose link registers (u_link0 to u_link3) are held beside their pins; nets that fan out
# wider than the limit (clock, reset, test controls) do not pull cells into a strip
set link_tiles {{^u_tile0$} {^u_tile1$} {^u_tile2$} {^u_tile3$}}
set link_fanout_limit 8
proc block_views {corner} {
  set dir $::env(TILE_VIEWS)
  return [list $dir/ofe_tile.lef $dir/ofe_tile_$corner.lib]
}

# routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_pin_layer M9

# scan: tiles' chains count at their own level
set scan_chains 21
