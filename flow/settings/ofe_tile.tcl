# ofe_tile settings by stage

# synthesis
set clock_period_ps 962
set synth_blackboxes {}

# floorplan
set utilization 0.56
# Cell area that placement adds to the floorplan's, as measured on the last placed run. The
# outline is sized for the placed area, and it changes with how far timing is missed.
set placed_growth 1.085
set core_rows 467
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
proc block_views {corner} { return {} }

# routing
set signal_layers {M2 M6}
set clock_layers {M4 M6}
set supply_pin_layer M7

# scan
set scan_chains 4

# placement
set placement_density 0.65
set placement_padding 1
set placement_timing_driven 1
set placement_max_displacement {500 100}
set placement_link_regions 0
set placement_repair_design 1
# Setup repair after placement had not finished its first pass over 650 endpoints after 28
# minutes, so it is off until the lanes are closer; the RTL is the first lever
set placement_repair_timing 0

# floorplan targets held by check_floorplan
set utilization_tolerance 0.01
set supply_layers {M1 M7}
set pin_sides {* east}
set scan_exempt {}
set macro_plan {}
foreach column $macro_columns edge {west {} {} {}} {
  lassign $column coef_pattern state_pattern orient
  lappend macro_plan $coef_pattern $orient [concat $edge north] $state_pattern $orient [concat $edge south]
}

# constraints: endpoints that may stay unconstrained (a regular expression that matches nothing)
set unconstrained_waived {^$}
