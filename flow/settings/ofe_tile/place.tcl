# ofe_tile settings: placement

set placement_density 0.65
set placement_padding 1
set placement_timing_driven 1
set placement_max_displacement {500 100}
set placement_link_regions 0
# scan_en reaches every flop, so it gets a tree of its own before the timing-driven pass
set buffer_tree_nets {scan_en}
set buffer_tree_cell BUFx4f_ASAP7_75t_R
set buffer_tree_fanout 24
# Every port that switches gets a buffer of its own (sign-off's electrical check).
set placement_buffer_ports 1
set placement_repair_design 1
# held low by the functional SDC, repaired as in shift
set placement_repair_test_controls {scan_en test_mode}
set placement_repair_timing 1
# Rebuffering held setup repair in its first pass for over 25 minutes on 166 endpoints.
# Vt swaps and sizing alone closed the placed tile in a minute.
set placement_repair_moves {unbuffer vt_swap sizeup swap}
# The resizer counts the banks into the core's utilization, which starts near 70%.
set placement_max_utilization 85
