`verilator_config
// The shared package carries constants that only other units use.
lint_off -rule UNUSEDPARAM -file "*ofe_pkg.sv"
// Macro and cell interfaces are empty shells.
lint_off -file "*blackboxes.sv"
// Scan chains are stitched after synthesis, so the tile does not read its scan inputs.
lint_off -rule UNUSEDSIGNAL -file "*ofe_tile.sv" -match "*'scan_in'*"
