# ofe_top settings: the automotive-grade ECO of the routed top (automotive.tcl)

# cells added or resized, of the start's standard cells
set automotive_budget 0.03
set automotive_slew_margin 15
# Hold at FF (ps) over the revision's 10 ps of uncertainty. The tile's ECO lost 4.6 ps of hold
# in the route of its changed nets at a 3 ps margin (tile run 44); the top routes all its nets
# again.
set automotive_hold_margin 10
set automotive_hold_buffer_percent 2
# The route of the changed nets alone stopped on DRT-1231 at untouched pins in every try of
# the fix stage (run 42), so every signal net of the top but the clock nets is routed again
# on the kept guides.
set automotive_route_whole 1
