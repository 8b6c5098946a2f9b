# ofe_top settings: scan chains

# chains stitched by location, by clock port
set scan_plan {clk {16 17 18 19} hclk {20}}
# blocks whose own chains the RTL joins to top ports, by the first port index
set scan_blocks {{^u_tile0$} 0 {^u_tile1$} 4 {^u_tile2$} 8 {^u_tile3$} 12}
# Synchronizer first stages (ofe_sync and ofe_reset_sync) stay out of the chains, because
# sign-off's crossing check fails a chain that ends on one.
set scan_excluded {{(^|\.)u_\w*sync\.stage1(\[\d+\])?\$}}
# Run 24's location order put flops of different clock gates side by side, whose trees were
# up to 240 ps apart, and hold repair spent 7,449 buffers, so each gate's flops come in a run.
set scan_gate_groups 1
