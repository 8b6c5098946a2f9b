# ofe_top settings by stage

# synthesis
set clock_period_ps 962
set synth_blackboxes {ofe_tile}

# floorplan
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

# placement
set placement_density 0.60
set placement_padding 1
# One timing-driven pass at 30% overflow instead of the placer's two: each pass buffers and
# resizes the whole top, and the first of two had not ended after 20 minutes at 134,000 cells.
set timing_overflows {30}
# A timing-driven pass had not ended after 40 minutes at 134,000 cells, so the top is placed
# for wirelength and routability first and repaired afterwards.
set placement_timing_driven 0
# The detailed placer stopped with a segmentation fault in placeGroups with the link regions
# in place, so the link registers stay where global placement puts them, beside the pins.
# Cells that global placement pulls towards the west pins land in the rowless tile channel,
# and 15 of them found no site within the default 500 sites and 100 rows
set placement_max_displacement {3000 400}
set placement_link_regions 0
# repair_design had made no progress after 18 minutes at the top (126,048 nets to check), so
# the top is legalized without repair until that is understood.
set placement_repair_design 0
set placement_repair_timing 0

# floorplan targets held by check_floorplan
set utilization_tolerance 1.0
set utilization 0.0
set supply_layers {M1 M9}
set pin_sides {m_axi_* south clk south rst_n south * west}
set scan_exempt {}
set macro_plan {
  {^u_tile0$} R0 {west north}
  {^u_tile1$} MY {east north}
  {^u_tile2$} R0 {west}
  {^u_tile3$} MY {east}
  {^u_ref0\.u_ram$} MY {north}
  {^u_tgt0\.u_ram$} MY {}
  {^u_tgt1\.u_ram$} MY {}
  {^u_ref1\.u_ram$} R0 {north}
  {^u_flow_in\.u_ram$} R0 {}
  {^u_flow_out\.u_ram$} R0 {}
}

# constraints
# The tiles tie scan_out low until the chains are stitched, so their models have no arc to
# scan_out[0] to scan_out[15] and those top ports stay unconstrained until then.
set unconstrained_waived {^scan_out\[([0-9]|1[0-5])\]$}
