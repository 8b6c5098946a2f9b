# ofe_top settings: clock tree and repair

set cts_input scan
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 40
# gated branches delayed to the ungated registers' mean arrival
set balanced_clock_ports {clk hclk}
set clock_balance_buffer BUFx4_ASAP7_75t_L
set clock_balance_step 20
set clock_balance_chain 16
# tree nets whose loads see more slew are repaired, and a driver this far (um) from its loads is moved
set clock_slew_target 75
set clock_driver_far 15
# A leaf whose loads stand more than this far apart (um) is split at that gap: in run 37 the
# register file's port registers by the AHB pins shared a leaf with registers 110 um away,
# and three clock pins broke the 60 ps limit of the clocks check at TT (124.7 ps).
set clock_split_gap 40
# SRAM clock pins hang on the tree of this port and lead the registers by about this much, in steps of one buffer
set clock_port clk
set sram_clock_lead 40
set sram_clock_step 20
# The top's taps land on trunk buffers up to 500 ps ahead of the registers (trial on run 18's
# placement), so its chains may run longer than the tile's.
set sram_clock_chain 20
set sram_clock_buffer BUFx4_ASAP7_75t_L
# the tap drives the wire from the tree to the SRAM's pin
set sram_tap_buffer BUFx12_ASAP7_75t_L
set cts_setup_margin 10
set cts_repair_tns 100
set cts_repair_moves {unbuffer vt_swap sizeup swap}
# Routing and the setup repair at global route cost run 15 another 31 ps of hold at FF
# (+9.4 ps after the hold stage, -21.9 ps routed), and the routed database gets no hold repair.
# A 30 ps margin took the tile's whole 8% buffer budget on 11,924 endpoints (run 23).
set cts_hold_margin 18
# The resizer counts the tiles and SRAMs into the core's utilization.
set max_utilization 95
set hold_buffer_percent 8
# tiles' clock pins: a buffer each from one at the port, and a chain on the earlier side
set block_clock_buffer BUFx12_ASAP7_75t_L
set block_balance_chain 16
