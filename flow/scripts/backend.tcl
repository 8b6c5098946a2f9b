# Procedures of the stages from the clock tree on
source $::env(FLOW_DIR)/scripts/common.tcl

# Both corners for the stages that repair hold: the slow one first, which reports use as default.
proc load_checkpoint_corners {name} {
  global out tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach lef $macro_lefs { read_lef $lef }
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [concat [corner_libs $corner] [macro_libs]] { read_liberty -corner $corner $lib }
    foreach {lef lib} [block_views $corner] { read_liberty -corner $corner $lib }
  }
  foreach {lef lib} [block_views SS] { read_lef $lef }
  read_db $out/$name.odb
  bar_cells
}

# Clock arrival at the registers and the SRAMs, and hold at the SRAM inputs, at each corner
proc report_clock_latencies {file {corners {}}} {
  global macro_masters
  set sram_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} {
      lappend sram_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    }
  }
  file delete $file
  if {![llength $corners]} { set corners {{}} }
  foreach corner $corners {
    set scene [expr {$corner eq "" ? {} : [list -scenes $corner]}]
    report_clock_latency {*}$scene -digits 1 >> $file
    report_clock_skew -setup {*}$scene -digits 1 >> $file
    report_clock_skew -hold {*}$scene -digits 1 >> $file
    if {[llength $sram_pins]} {
      report_checks -path_delay min {*}$scene -to $sram_pins -group_path_count 3 -digits 1 >> $file
    }
  }
}

# The port that clocks an instance's clock pin, through clock gates, buffers and inverters
proc clock_root {inst {pin CLK}} {
  set net [[$inst findITerm $pin] getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return none
}
