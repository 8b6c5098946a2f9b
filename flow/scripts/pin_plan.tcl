# Frozen pin plan of a block, written from a placed checkpoint
# The tile's pins follow its placement, so each pass would move them under the top. Once the
# top is built on a tile, its pins are frozen in a plan that the pin step then follows.
source $::env(FLOW_DIR)/scripts/common.tcl
read_db $::env(CHECKPOINT)
set block [ord::get_db_block]
set plan [open $::env(PIN_PLAN).tmp w]
puts $plan "# Pin plan of $design, written by flow/scripts/pin_plan.tcl from [file tail $::env(CHECKPOINT)]"
puts $plan "# of the run named in the settings. Do not edit; write it again with 'make pin_plan'."
set count 0
foreach port [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set pins [$port getBPins]
  if {[llength $pins] != 1} { flow_fail "[$port getName] has [llength $pins] pins" }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  puts $plan [format "place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%.3f %.3f}" \
    [$port getName] [[$box getTechLayer] getName] [microns $x] [microns $y] \
    [microns [$box getDX]] [microns [$box getDY]]]
  incr count
}
close $plan
file rename -force $::env(PIN_PLAN).tmp $::env(PIN_PLAN)
puts "pins in the plan: $count"
