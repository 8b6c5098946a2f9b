# The routed database on its own extraction, carried to the final stage unchanged
# Vt swaps by repair_timing need an incremental global route in the session, or the swap
# crashes in addDirtyNet, and with one the swapped cells' nets lost their wires: run 23 had
# 82 open nets after 23 swaps. Repair on the routed database waits for an ECO that routes
# the changed nets again (record "Hold and setup ECO trials on the routed tile").
source $::env(FLOW_DIR)/scripts/backend.tcl
load_checkpoint droute
set ::clock_tree_built 1
read_constraints $::env(SDC)

# parasitics from the extraction session, since extraction here would rewrite the wires
set_layer_parasitics
read_spef $out/droute.spef

check_constraints
report_stage eco
report_worst_paths $out/eco.paths.rpt 30
write_checkpoint eco
