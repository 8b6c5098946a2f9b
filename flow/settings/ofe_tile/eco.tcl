# ofe_tile settings: repair on the routed database (the setup margin is with the routing settings)

set eco_repair 1
set eco_setup_moves {vt_swap sizeup}
set eco_slew_margin 10
# Hold read 4 to 6 ps worse in flat timing with the top than in the block alone, and the
# typical corner, which the repair doesn't load, missed by 8.7 ps where FF missed by 22.8 (run 23).
set eco_hold_margin 12
set eco_hold_buffer_percent 2
