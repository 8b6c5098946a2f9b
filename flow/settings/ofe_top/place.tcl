# ofe_top settings: placement

set placement_density 0.60
set placement_padding 1
# One timing-driven pass at 30% overflow instead of the placer's two: each pass buffers and
# resizes the whole top.
set timing_overflows {30}
set placement_timing_driven 1
# scan_en reaches 22,051 scan flops, and every resized flop made repair build its Steiner tree
# again, so it gets a tree of its own before the timing-driven pass. 24 loads of 0.41 fF and
# their wire are well inside a BUFx4f's limits.
set buffer_tree_nets {scan_en}
set buffer_tree_cell BUFx4f_ASAP7_75t_R
set buffer_tree_fanout 24
# the detailed placer's own default reach of 500 sites and 100 rows
set placement_max_displacement {27 27}
# The detailed placer stopped with a segmentation fault in placeGroups with the link regions
# in place, so the link registers stay where global placement puts them, beside the pins.
set placement_link_regions 0
set placement_buffer_ports 1
set placement_repair_design 1
# held low by the functional SDC, repaired as in shift
set placement_repair_test_controls {scan_en test_mode}
set placement_repair_timing 1
set placement_repair_moves {unbuffer vt_swap sizeup swap}
# The resizer counts the tiles and SRAMs into the core's utilization, which starts near 80%.
set placement_max_utilization 95
