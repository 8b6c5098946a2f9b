# ofe_tile settings: the route sessions of a repair on the routed tile (fix_route.tcl)

set fix_route_attempts 8
# Rounds of pin_access before the route, and how far (um) around a cell that keeps a pin
# without access point the wires go in the next round (about two cell rows).
set fix_access_rounds 4
set fix_access_reach 0.6
