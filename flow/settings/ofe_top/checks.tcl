# ofe_top settings: targets held by the checks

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

# constraints: endpoints that may stay unconstrained (a regular expression that matches nothing)
set unconstrained_waived {^$}
