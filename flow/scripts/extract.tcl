# Parasitics of a routed checkpoint, in a session of its own
# OpenRCX reorders the wires it extracts and drops the router's patches and extensions, so a
# database that has been extracted is never written back.
source $::env(FLOW_DIR)/scripts/common.tcl
set stage $::env(EXTRACT_STAGE)
read_db $out/$stage.odb

# SPEF gives an instance and a net of one name a single index, and the reader then loses the
# net's pins.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { flow_fail "net [$net getName] shares its name with an instance" }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$stage.spef.tmp
file rename -force $out/$stage.spef.tmp $out/$stage.spef
