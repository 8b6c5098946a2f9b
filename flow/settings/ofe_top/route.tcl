# ofe_top settings: routing and fill

set route_adjustments {M2-M3 0.3 M4-M7 0.2}
# Routed wires loaded the nets more than global route's estimate: 529 pins of run 21 broke
# the 160 ps slew limit after a repair without margin.
set route_slew_margin 20
set route_cap_margin 20
set route_repair_tns 100
set route_setup_margin 10
# The top's first repair round stays in repair_design, which runs on one thread, for over
# 25 minutes on 113,000 nets (run 24), but the routed top gets no repair of its own, and
# without this one run 30 ended with 1,182 pins over the slew limit, 980 of them under 200 ps.
set route_repair_rounds 1
set route_repair_design 1
set route_repair_moves {unbuffer vt_swap sizeup swap}
set route_end_iteration 30
# The maze router widens a net's search box a little with each congestion iteration. Three
# nets from the AHB ports in the west channel mouth to the register file in the south strip
# have to go round the lower tile by the spine, 170 um outside their box, and still crossed
# the tile after 30 iterations (run 36); 32 extra iterations found the way with no overflow.
set route_congestion_iterations 100

# setup margin of the Vt-swap repair on the routed database
set eco_setup_margin 5

# Detailed placement fills each Vt's rows with that Vt's own fillers.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
