# DEF of a checkpoint, for the layout picture
source $::env(FLOW_DIR)/scripts/common.tcl
load_checkpoint $::env(STAGE)
write_def $out/$::env(STAGE).def
