# ofe_tile settings: scan chains

# chains stitched by location, by clock port
set scan_plan {clk {0 1 2 3}}
set scan_blocks {}
set scan_excluded {}
