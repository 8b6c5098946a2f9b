# ofe_tile settings: the automotive-grade ECO of the routed tile (automotive.tcl)

# cells added or resized, of the start's standard cells
set automotive_budget 0.03
set automotive_slew_margin 15
# hold at FF (ps) over the revision's 10 ps of uncertainty
set automotive_hold_margin 3
set automotive_hold_buffer_percent 2
# Route only the changed nets (0) or the whole tile again on the kept guides (1).
set automotive_route_whole 0
