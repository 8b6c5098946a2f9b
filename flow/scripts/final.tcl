# Fill, extraction and the routed database
source $::env(FLOW_DIR)/scripts/backend.tcl
load_checkpoint_corners $::env(FINAL_FROM)
set ::clock_tree_built 1

filler_placement $fill_cells
global_connect
if {[catch {check_placement -verbose} message]} { flow_fail "check_placement: $message" }
check_supplies

# The database and its exports are written ahead of extraction, which rewrites the wires.
write_def $out/final.def
write_verilog $out/final.v
write_checkpoint final

# parasitics from the routed wires, the same for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {SS FF} { read_spef -corner $corner $out/final.spef }
# The SDC picks its port budgets' reference pin at the clock's mean arrival when it is read, so
# it comes after the extraction; a set_load read after the extraction is timed wrongly until
# the extraction is read again.
read_constraints $::env(SDC)
foreach corner {SS FF} { read_spef -corner $corner $out/final.spef }

check_constraints
report_stage final
report_worst_paths $out/final.paths.rpt 30
report_clock_latencies $out/final.clock.rpt {SS FF}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final.drv.rpt

