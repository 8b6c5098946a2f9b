# ofe_tile settings: routing and fill

set route_adjustments {M2-M3 0.3 M4-M6 0.2}
set route_repair_tns 100
set route_repair_moves {unbuffer vt_swap sizeup swap}
set route_end_iteration 30

# setup margin of the Vt-swap repair on the routed database
set eco_setup_margin 5

# fill
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
