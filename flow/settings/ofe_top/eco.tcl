# ofe_top settings: repair on the routed database (the setup margin is with the routing settings)

# The repair routes the whole top again on its kept guides (the routed top's detailed route
# took 61 minutes at eight threads in run 32).
set eco_repair 1
set eco_useful_skew 0
set eco_setup_moves {vt_swap sizeup}
# The repair's new nets are judged on placement estimates until the route after it: two
# of run 37's wire buffers, whose input nets the route took round other cells, came out at
# 199 and 173 ps against the 160 ps limit after a repair to 144 ps (10%), hence 25%.
set eco_slew_margin 25
# Run 37's eco repair left hold at FF at +12.1 ps, and its route then cost one path into a
# tile's load bus 22.8 ps (-10.7 ps in the final stage and at sign-off). At 25 ps the repair
# of run 40 used up its whole buffer budget at 3% and at 5% alike and stopped (RSZ-0060)
# with one endpoint left, u_tgt1.u_ram/wd_in[28], at 24.7 ps. Hence 20 ps, with the budget
# at 5%.
set eco_hold_margin 20
set eco_hold_buffer_percent 5
# Clock nets whose loads see more than this on the extracted wires get a larger driver (the
# SDC holds clock nets to 90 ps).
set eco_clock_slew_target 85
set eco_clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set eco_clock_move_distance 20
# The blocks' clock chains spread along their wires and the gated branches balanced again on
# the extracted wires (eco_clock.tcl), on the tree of this port.
set eco_block_clock_port clk
# wire load of a moved clock buffer's new nets until the route: M5's capacitance in the
# platform's RC table, in fF a micron
set eco_clock_wire_cap 0.172
