# ofe_tile settings: repair on the routed database (the setup margin is with the routing settings)

set eco_repair 1
set eco_setup_moves {vt_swap sizeup}
# The full route after the repair left 10 pins up to 13 ps over the limit at a 10 ps margin (run 25).
set eco_slew_margin 20
# Hold read 4 to 6 ps worse in flat timing with the top than in the block alone, and the
# typical corner, which the repair doesn't load, missed by 8.7 ps where FF missed by 22.8 (run 23).
set eco_hold_margin 12
set eco_hold_buffer_percent 2
# capture flops' clocks delayed where their own paths out and hold can spare it
set eco_useful_skew 1
set eco_skew_buffer BUFx4_ASAP7_75t_L
set eco_skew_chain 4
set eco_skew_out_margin 40
set eco_skew_hold_margin 25
# A port register 54 ps behind the port registers' mean broke the 48.1 ps port skew (run 25),
# so a late one moves to the leaf within reach (um) whose arrival is nearest the mean.
set eco_port_skew_target 35
set eco_port_clock_reach 30
# Two routed clock pins came out 0.7 and 3.9 ps over the 160 ps limit (run 28): clock nets over
# this target on the extracted wires get a larger driver, one size at a time.
set eco_clock_slew_target 140
set eco_clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set eco_clock_move_distance 20
