# ofe_tile settings: the second slew repair of the automotive-grade ECO, on its routed
# extraction (automotive_slew.tcl)

# Pins over the 120 ps limit less this margin (percent) get a stronger driver. The route of a
# resized cell's nets can take another way than the extracted wire that the size was chosen
# on; 5% (114 ps) leaves room for it.
set automotive_route_slew_margin 5
# hold at FF (ps) that a resize may not take the design below
set automotive_route_hold_margin 5
