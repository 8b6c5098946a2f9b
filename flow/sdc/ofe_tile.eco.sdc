# ofe_tile, automotive-grade ECO revision, read after the mode's own SDC (ps)

# clk
set_clock_uncertainty -hold 10 [get_clocks clk]

# slew limits
set_max_transition 120 [current_design]
