# ofe_tile settings: the automotive-grade ECO of the routed tile (automotive.tcl)

# cells added or resized, of the start's standard cells
set automotive_budget 0.03
# Slew margin (percent below the 120 ps limit) on placement estimates for the new and changed
# nets. At 15% (a 102 ps target) five data pins that the repair's estimates held under the
# limit came out of the route at 120.1 to 123.6 ps (run 44); at 25% the repair changed 1,777
# cells and 3,641 nets lost their wires, and the route left 110 pins over, up to 289.9 ps,
# and setup at -63.0 ps (run 46). So 15%, with the trim's Vt swaps after the route.
set automotive_slew_margin 15
# Hold at FF (ps) over the revision's 10 ps of uncertainty. At 3 ps the repair read +3.8 ps on
# its estimates and the route left -0.8 ps on g_lane[0].u_black.own_8[28] to own_9[28] (run 44);
# 36 endpoints of run 44's start read under 8 ps, so a wider margin costs few buffers.
set automotive_hold_margin 10
set automotive_hold_buffer_percent 2
# Route only the changed nets (0) or every signal net but the clock nets again on the kept
# guides (1).
set automotive_route_whole 0
