# Power grid
source $::env(FLOW_DIR)/scripts/common.tcl
load_checkpoint floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $::env(FLOW_DIR)/scripts/$design.pdn.tcl
pdngen

check_supplies -floorplanning
write_checkpoint pdn
