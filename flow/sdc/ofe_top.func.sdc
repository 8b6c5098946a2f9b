# ofe_top, functional mode (ps, fF)

# clk
create_clock -name clk -period 962 [get_ports clk]
set_clock_uncertainty -setup 29 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# hclk
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 5 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk hclk}]
}

# Functional operation holds both test controls low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set axi_outputs [get_ports m_axi_* -filter "direction == output"]
set_load 4 $axi_outputs
set_load 10 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq scan_out[*]}]

# slew limits
set_max_transition 160 [current_design]
set_max_transition -clock_path 90 [get_clocks {clk hclk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The fakeram views are typical only, so their own delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]
set axi_inputs [get_ports m_axi_* -filter "direction == input"]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
# scan chains 0 to 19 are the core's, chain 20 the fabric's
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]

# AXI4 master and core reset on clk
# The SoC releases rst_n on a clk edge, as the reset of the AXI4 port, so it has the AXI budget.
set_input_delay {*}$core_outside -max 385 [concat $axi_inputs [get_ports rst_n]]
set_input_delay {*}$core_outside -min 0 [concat $axi_inputs [get_ports rst_n]]
set_output_delay {*}$core_outside -max 404 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs
# rst_n reaches m_axi_awvalid, m_axi_wvalid and m_axi_arvalid only through the AND that forces
# them low while the port is in reset. When rst_n rises, the core's valid registers are still
# held by the two-stage reset pipeline, so the AND's output stays low through that edge and the
# next three clk edges (the bench's check of the valids across the release of rst_n); when
# rst_n falls, the valids drop at once, which the interface's reset allows on any edge. No
# rst_n edge thus launches a change that the interconnect samples on the next clk edge, and the
# setup check of these three paths is false. Their hold check stays.
set_false_path -setup -from [get_ports rst_n] -to [get_ports {m_axi_awvalid m_axi_wvalid m_axi_arvalid}]

# AHB-Lite slave, fabric reset and interrupt on hclk
set_input_delay {*}$fabric_outside -max 1250 [concat $ahb_inputs [get_ports hresetn]]
set_input_delay {*}$fabric_outside -min 0 [concat $ahb_inputs [get_ports hresetn]]
set_output_delay {*}$fabric_outside -max 1100 [concat $ahb_outputs [get_ports irq]]
set_output_delay {*}$fabric_outside -min 0 [concat $ahb_outputs [get_ports irq]]

# scan ports
# Functional operation holds scan_en low, so no data passes the scan multiplexers and the
# ports are idle. They get a token 100 ps outside, and shift mode gives them their tester
# budgets.
set_input_delay {*}$core_outside -max 100 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 100 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max 100 [get_ports {scan_in[20]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$fabric_outside -max 100 [get_ports {scan_out[20]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[20]}]

# crossings between clk and hclk
# Each crossing passes a two-stage synchronizer, or carries data that a four-phase handshake
# holds stable until it is captured, and the resets enter the other domain the same way. So
# only the datapath is bounded, to one core period, and hold across the domains is not checked.
set_max_delay 962 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 962 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
