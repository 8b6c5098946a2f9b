# Floorplan: netlist, scan flops, outline, macros, pins and taps
source $::env(FLOW_DIR)/scripts/common.tcl

read_views SS
read_verilog $out/synth.v
link_design $design
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# scan flops
# Each DFFHQN becomes the SDFH of the same drive and Vt, keeping its name and nets. SE goes to
# scan_en and SI loops back from the flop's own QN until the chains are stitched.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { flow_fail "no scan_en net" }
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} continue
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan flops swapped in: $swapped"

# outline, macros and pins of this level
source $::env(FLOW_DIR)/scripts/$design.floorplan.tcl
check_macros

# keep-outs
# A hard blockage over each macro and its halo keeps global placement out as well as the
# legalizer, which only sees the cut rows.
lassign $macro_halo halo_x halo_y
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - [dbu $halo_x]}] [expr {[$box yMin] - [dbu $halo_y]}] \
    [expr {[$box xMax] + [dbu $halo_x]}] [expr {[$box yMax] + [dbu $halo_y]}]
}

# taps and rows around macros
# tapcell cuts the rows around the macros itself, with a halo of 2 um unless it is given one.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $halo_x -halo_width_y $halo_y

read_constraints $::env(SDC)
check_constraints
report_stage floorplan
write_checkpoint floorplan
