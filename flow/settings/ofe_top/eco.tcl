# ofe_top settings: repair on the routed database (the setup margin is with the routing settings)

# The repair routes the whole top again, which took 110 minutes and 33 GB at four threads
# in run 24's detailed route, so the top's routed database is carried unchanged for now.
set eco_repair 0
set eco_useful_skew 0
set eco_setup_moves {vt_swap sizeup}
set eco_slew_margin 10
set eco_hold_margin 12
set eco_hold_buffer_percent 2
