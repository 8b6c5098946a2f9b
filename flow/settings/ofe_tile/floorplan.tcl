# ofe_tile settings: floorplan, supply grid and pins

set flow_threads 8
set utilization 0.56
# Cell area that placement adds to the floorplan's, as measured on the last placed run. The
# outline is sized for the placed area, and it changes with how far timing is missed.
set placed_growth 1.028
# The outline is fixed at the width that run 22 derived from its placed cell area at 56%
# (placed utilization 56.7%), so that the top's floorplan holds while the netlist changes.
set fixed_core_width 210.006
set core_rows 470
set die_margin 0.54
set macro_halo {1.08 0.54}
set macro_orients {R0 MY}
set back_gap 0.0
set channel_share {red 0.35 black 0.35 port 0.30}
# instance patterns (regular expressions) of each column's coefficient and state bank
set macro_columns {
  {{^g_coef_bank\[0\]\.u_coef\.u_ram$} {^g_state_bank\[0\]\.u_state\.u_ram$} MY}
  {{^g_coef_bank\[1\]\.u_coef\.u_ram$} {^g_state_bank\[1\]\.u_state\.u_ram$} R0}
  {{^g_coef_bank\[2\]\.u_coef\.u_ram$} {^g_state_bank\[2\]\.u_state\.u_ram$} MY}
  {{^g_coef_bank\[3\]\.u_coef\.u_ram$} {^g_state_bank\[3\]\.u_state\.u_ram$} R0}
}
set pin_layer M4
# pins frozen from run 22 (make pin_plan writes the plan from the tile's placed checkpoint)
set pin_plan $::env(FLOW_DIR)/scripts/ofe_tile.pin_plan.tcl
proc block_views {corner} { return {} }

# routing
set signal_layers {M2 M6}
set clock_layers {M4 M6}
set supply_pin_layer M7

# scan
set scan_chains 4
