# ofe_top settings: the last repair on the routed database (fix.tcl)

# Setup at SS is kept at this margin (ps) by the setup repair and by the hold buffers at
# endpoints; the final stage's trim then works to its own.
set fix_setup_margin 5
# Slew repair on the extracted wires (percent below the limit). Run 40's misses came from
# nets that the route took longer than their estimates; here only the new nets are estimated.
set fix_slew_margin 20
# Hold at FF (ps): run 40's full eco route took 37 ps from one path. This stage was to route
# only the nets that it changes; with fix_route_whole it routes them all, and its margin was
# not raised for that (run 42).
set fix_hold_margin 10
# With fix_block_hold_extra, 333 endpoints at the tiles' inputs of run 40's final database
# read under the margin at FF (most within 15 ps of it), so the budget leaves room for 2 or 3
# buffers each.
set fix_hold_buffer_percent 3
set fix_hold_rounds 3
set fix_hold_buffer BUFx2_ASAP7_75t_R
# Clock loads over this slew (ps, against the 160 ps limit) get a larger driver and, where they
# stand more than fix_repeater_distance um from it, a repeater half way. Run 40's split
# hclk leaf driver stood 133 um from its parent and read 189.6 ps at its input. Run 41 mended
# every clock load over the eco stage's 85 ps target this way, tiles' clock chains included,
# and lost 8 ps of hold into u_tile0 and 23 ps of output setup from u_tile1 on the route.
set fix_clock_slew_target 140
set fix_repeater_distance 50
set fix_clock_repeater BUFx12_ASAP7_75t_L
# Signal loads still over this slew (ps) on the extracted wires after repair_design get a
# repeater half way to a driver more than fix_repeater_distance um away.
set fix_slew_target 140
set fix_slew_repeater BUFx6f_ASAP7_75t_L
# detailed_route restarts after a pin loses its access point (DRT-1231)
set fix_route_attempts 8
# Route the whole design again on the kept guides (1) or only the changed nets (0). Run 42's
# route of its 141 changed nets, each try in a fresh session, stopped on DRT-1231 at 60% of
# the first pass (g_line[3].word[14]/D) and, with that flop's nets ripped up, at the start of
# the third pass (u_busy_sync.stage1/SE), the same pins and places as the tries before, where
# pin_access in a session of its own had found no pin without access point, so the access is
# lost inside the router's rip-up of untouched nets round the changed ones. A try
# took 27 minutes for its first pass and 20 for its second, near the eco stage's full route
# (2 h in all), which has never stopped so.
set fix_route_whole 1
# Rounds of pin_access before the route, and how far (um) around a cell that keeps a pin
# without access point the wires go in the next round (about two cell rows).
set fix_access_rounds 4
set fix_access_reach 0.6
# Hold at the tiles' inputs (ps more than fix_hold_margin), repaired against the tiles' clock
# pins on fix_block_clock: their Liberty models leave the derates out of hold constraints, by
# 24.3 ps at u_tile0/ld_coef[0] at FF (tile run 38), and flat timing of top run 40 read that
# path's hold 13.7 ps worse than sign-off did.
set fix_block_hold_extra 20
set fix_block_clock clk
