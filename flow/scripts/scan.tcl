# Scan stitching by location
source $::env(FLOW_DIR)/scripts/backend.tcl
load_checkpoint place
set block [ord::get_db_block]
set row [dbu $row_height]

# flops in rows of the given height from the start edge, every other row run back west
proc serpentine {flops row_step from_north} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set index [expr {$y / $row_step}]
    if {$from_north} { set index [expr {-$index}] }
    set key [expr {$index % 2 ? -$x : $x}]
    lappend keyed [list $index $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# The clock gate nearest a flop's clock pin, through buffers and inverters, or none
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} { return [$cell getName] }
    if {![regexp {^(BUF|INV)} $master]} break
    set net [[$cell findITerm A] getNet]
  }
  return none
}

# A gated branch's tree is built apart from the rest, so a chain takes each clock gate's flops
# one after another, groups in the order of their mean row, and each group in serpentine.
proc gate_grouped {flops row_step from_north} {
  set groups [dict create]
  foreach inst $flops { dict lappend groups [clock_gate_of $inst] $inst }
  set keyed {}
  dict for {gate members} $groups {
    set sum 0.0
    foreach inst $members { set sum [expr {$sum + [lindex [$inst getLocation] 1]}] }
    set mean [expr {$sum / [llength $members]}]
    lappend keyed [list [expr {$from_north ? -$mean : $mean}] $members]
  }
  set ordered {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend ordered {*}[serpentine [lindex $item 1] $row_step $from_north]
  }
  return $ordered
}

proc bterm_xy {name} {
  lassign [[[ord::get_db_block] findBTerm $name] getFirstPinLocation] found x y
  return [list $x $y]
}

proc iterm_xy {inst pin} {
  lassign [[$inst findITerm $pin] getAvgXY] found x y
  return [list $x $y]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# scan flops by clock
set excluded {}
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  set skip 0
  foreach pattern $scan_excluded {
    if {[regexp -- $pattern $name]} { set skip 1 }
  }
  if {$skip} {
    lappend excluded $name
    continue
  }
  dict lappend domains [clock_root $inst] $inst
}
foreach clock [dict keys $domains] {
  if {![dict exists $scan_plan $clock]} {
    flow_fail "[llength [dict get $domains $clock]] scan flops on '$clock', which has no chain"
  }
}
puts "left out of the chains: [llength $excluded] ([join $excluded {, }])"

# order
# Each clock's flops are split by x into one band a chain, with equal counts, from the west.
# A band is swept in rows sqrt(3 A / n) high, rounded to placement rows, for n flops over
# the area A, as derived in "Talkeetna-OFE implementation flow", section Scan chains.
set chains {}
dict for {clock indices} $scan_plan {
  if {![dict exists $domains $clock]} { flow_fail "no scan flops on $clock" }
  set flops {}
  foreach inst [dict get $domains $clock] {
    lappend flops [list [lindex [$inst getLocation] 0] $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set count [llength $flops]
  set bands [llength $indices]
  for {set band 0} {$band < $bands} {incr band} {
    set index [lindex $indices $band]
    set members {}
    set xs {}
    set ys {}
    foreach item [lrange $flops [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]] {
      set inst [lindex $item 1]
      lappend members $inst
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $row}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + $row}]
    set step [expr {max(1, round(sqrt(3.0 * $width * $height / [llength $members]) / $row)) * $row}]
    set middle [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    set from_north [expr {[lindex [bterm_xy "scan_in\[$index\]"] 1] > $middle}]
    if {[info exists scan_gate_groups] && $scan_gate_groups} {
      set ordered [gate_grouped $members $step $from_north]
    } else {
      set ordered [serpentine $members $step $from_north]
    }
    dict set chains $index [dict create clock $clock flops $ordered step $step]
  }
}

# stitch
# SI of the first flop takes the scan_in net, each further SI the QN net before it, and the
# scan_out port moves to the last QN net. Synthesis drives the port from a buffer of a tie
# cell shared by the other tied outputs, so the buffer goes and the tie cell with its last load.
set removed 0
dict for {index chain} $chains {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {[llength [$previous getITerms]]} { flow_fail "scan_in\[$index\] already drives [llength [$previous getITerms]] pins" }
  foreach inst [dict get $chain flops] {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  if {[llength [$previous getBTerms]]} { flow_fail "the last flop of chain $index already drives a port" }

  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  set driver [$old getFirstOutput]
  if {$driver eq "NULL" || [llength [$old getITerms]] != 1} { flow_fail "scan_out\[$index\] has loads or no driver" }
  set cell [$driver getInst]
  set master [[$cell getMaster] getName]
  if {[string match BUF* $master]} {
    set tie_net [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    incr removed
    set cell [[$tie_net getFirstOutput] getInst]
    set master [[$cell getMaster] getName]
    if {![string match TIE* $master]} { flow_fail "scan_out\[$index\] is buffered from [$cell getName] ($master), not a tie cell" }
    if {[llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $tie_net
      incr removed
    }
  } elseif {[string match TIE* $master]} {
    odb::dbInst_destroy $cell
    incr removed
  } else {
    flow_fail "scan_out\[$index\] is driven by [$cell getName] ($master), not a tie cell"
  }
  $port disconnect
  odb::dbNet_destroy $old

  # The last QN net may have functional loads as well, so the port gets a buffer of its own.
  set port_net [odb::dbNet_create $block "scan_out_port_net_$index"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $driver_cell] "scan_out_port_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $port connect $port_net
  lassign [bterm_xy "scan_out\[$index\]"] x y
  set core [$block getCoreArea]
  set margin [dbu 1.0]
  $buffer setLocation [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}] \
    [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  $buffer setPlacementStatus PLACED
}
puts "tie cells and their buffers removed: $removed"

# buffers left without load
# Timing-driven placement buffered some QN nets, and a buffer whose only load was the flop's
# looped SI now drives nothing.
set unloaded 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr unloaded
        set found 1
      }
      break
    }
  }
}
puts "buffers without load removed: $unloaded"

# chains that run through blocks
# The RTL joins each block's own chains to top ports, which is only checked here. Port
# buffers may stand between them.
proc through_buffers {net} {
  set nets [list $net]
  while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} break
    lappend nets $net
  }
  return $nets
}

foreach {pattern first} $scan_blocks {
  set inst [lindex [find_insts $pattern] 0]
  if {$inst eq ""} { flow_fail "no block matches $pattern" }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$mterm getName] -> local]} continue
    set index [expr {$first + $local}]
    set in_net [[$inst findITerm "scan_in\[$local\]"] getNet]
    set out_net [[$inst findITerm "scan_out\[$local\]"] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" ||
        $in_net ni [through_buffers [[$block findBTerm "scan_in\[$index\]"] getNet]] ||
        [[$block findBTerm "scan_out\[$index\]"] getNet] ni [through_buffers $out_net]} {
      flow_fail "chain $index does not run straight through [$inst getName] chain $local"
    }
    dict set chains $index [dict create clock [clock_root $inst clk] flops {} block "[$inst getName] $local"]
  }
}

# report
set report [open $out/scan.chains.rpt w]
puts $report [format "%-5s %-6s %7s %9s %8s  %s" chain clock flops wire_um row_um through]
set order [open $out/scan.order w]
foreach index [lsort -integer [dict keys $chains]] {
  set chain [dict get $chains $index]
  set flops [dict get $chain flops]
  if {[dict exists $chain block]} {
    puts $report [format "%-5d %-6s %7s %9s %8s  %s" $index [dict get $chain clock] - - - [dict get $chain block]]
    continue
  }
  set wire 0
  set from [bterm_xy "scan_in\[$index\]"]
  foreach inst $flops {
    set wire [expr {$wire + [distance $from [iterm_xy $inst SI]]}]
    set from [iterm_xy $inst QN]
    puts $order "$index [string map {\\ {}} [$inst getName]]"
  }
  set wire [expr {$wire + [distance $from [bterm_xy "scan_out\[$index\]"]]}]
  puts $report [format "%-5d %-6s %7d %9.1f %8.2f  %s" $index [dict get $chain clock] [llength $flops] \
    [microns $wire] [microns [dict get $chain step]] "scan_in\[$index\] to scan_out\[$index\]"]
}
close $order
close $report
puts [exec cat $out/scan.chains.rpt]

read_constraints $::env(SDC)
set_layer_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# The chains' new nets run from flop to flop and from the last flop to its port, across the
# die at the top (run 20: 1.3 ns from a chain's end to scan_out[19]), so they are repaired
# for slew and load as at placement, with the test controls freed.
set test_controls [expr {[info exists placement_repair_test_controls] ? $placement_repair_test_controls : {}}]
foreach port $test_controls { unset_case_analysis [get_ports $port] }
repair_design
foreach port $test_controls { set_case_analysis 0 [get_ports $port] }

# the port and repair buffers legalized
global_connect
detailed_placement -max_displacement $placement_max_displacement
if {[catch {check_placement -verbose} message]} { flow_fail "check_placement: $message" }
estimate_parasitics -placement
check_constraints
report_stage scan
write_verilog $out/scan.v
write_checkpoint scan
