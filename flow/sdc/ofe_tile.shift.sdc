# ofe_tile, scan shift mode (ps, fF)

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 29 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Shift holds scan_en high, which also opens every clock gate, and test_mode high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
# The tile's timing views are written without the driver, which would count into every arc.
if {![info exists ::flow_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# slew limits
set_max_transition 160 [current_design]
set_max_transition -clock_path 90 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The fakeram views are typical only, so their own delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# boundary: every port, the scan ports too, keeps the functional 55% share of the period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set tile_inputs [get_ports {rst_n scan_in[*] ld_valid ld_first ld_coef[*] ld_flow[*] cfg_sweeps[*] cfg_omega[*] ul_ready}]
set tile_outputs [get_ports {scan_out[*] ul_valid ul_data[*] tile_idle}]
set_input_delay {*}$outside -max 5500 $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max 5500 $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs
