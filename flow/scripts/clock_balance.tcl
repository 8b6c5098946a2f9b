# Gated branches brought level with the ungated registers
# The tree builder balances each clock gate's input against the ungated registers, but not
# the tree below the gate, so a large gated branch ends up well ahead of the rest. A chain of
# delay buffers at the gate's clock input moves its whole branch later, by the number of
# steps that brings its registers' mean arrival nearest the ungated registers' mean.
# Branches that arrive late are only reported.
# The clock stage runs it on placement estimates. The eco stage runs it again on the extracted
# wires, and sets beforehand the report (balance_report), the new cells' name prefix
# (balance_prefix) and the command that updates parasitics after an insertion (balance_refresh).
if {![info exists balance_report]} { set balance_report $out/cts.balance.rpt }
if {![info exists balance_prefix]} { set balance_prefix clock_balance }
if {![info exists balance_refresh]} { set balance_refresh {estimate_parasitics -placement} }

proc is_register {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc is_clock_gate {master} {
  return [string match ICG* [$master getName]]
}

proc is_clock_repeater {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

# register clock pins reached from a net through buffers and inverters, and the clock gates
# that the walk stops at
proc branch_sinks {net} {
  set registers {}
  set gates {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_register $master]} {
        lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[is_clock_gate $master]} {
        lappend gates $inst
      } elseif {[is_clock_repeater $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      }
    }
  }
  return [list $registers $gates]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

# The clock ports' nets give the ungated registers and the first level of gates.
set block [ord::get_db_block]
set balance_log [open $balance_report w]
foreach balance_port $balanced_clock_ports {
  set root_net [[$block findBTerm $balance_port] getNet]
  lassign [branch_sinks $root_net] ungated gates
  if {![llength $ungated]} { flow_fail "no ungated registers on $balance_port" }
  set target [mean_arrival $ungated]
  puts $balance_log [format "%s: %d ungated registers, mean arrival %.1f ps" $balance_port [llength $ungated] $target]

  set gate_index 0
  while {[llength $gates]} {
    set gates [lassign $gates gate]
    lassign [branch_sinks [[$gate findITerm GCLK] getNet]] registers nested
    lappend gates {*}$nested
    if {![llength $registers]} continue
    set clock_pin [get_pins "[$gate getName]/CLK"]
    set box [[$gate findITerm CLK] getBBox]
    set location [list [microns [$box xMin]] [microns [$box yMin]]]
    set before [mean_arrival $registers]
    set count 0
    if {$before < $target - $clock_balance_step / 2.0} {
      # One buffer measures the step. The chain then gets the count nearest the target, and
      # the first buffer goes again if none is nearer.
      insert_buffer -buffer_cell $clock_balance_buffer -load_pins $clock_pin -location $location \
        -buffer_name ${balance_prefix}_${balance_port}_${gate_index}_0 -net_name ${balance_prefix}_net_${balance_port}_${gate_index}_0
      eval $balance_refresh
      set step [expr {[mean_arrival $registers] - $before}]
      if {$step <= 0} { flow_fail "a delay buffer ahead of [$gate getName] moved nothing" }
      set wanted [expr {min($clock_balance_chain, round(($target - $before) / $step))}]
      if {$wanted < 1} {
        set first [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
        set input [[$first findITerm A] getNet]
        set output [[$first findITerm Y] getNet]
        set gate_clock [$gate findITerm CLK]
        $gate_clock disconnect
        $gate_clock connect $input
        odb::dbInst_destroy $first
        odb::dbNet_destroy $output
      } else {
        set count 1
        while {$count < $wanted} {
          insert_buffer -buffer_cell $clock_balance_buffer -load_pins $clock_pin -location $location \
            -buffer_name ${balance_prefix}_${balance_port}_${gate_index}_$count -net_name ${balance_prefix}_net_${balance_port}_${gate_index}_$count
          incr count
        }
      }
      eval $balance_refresh
    }
    puts $balance_log [format "  %s: %d registers, mean %.1f ps, %d delay buffers, now %.1f ps" \
      [$gate getName] [llength $registers] $before $count [mean_arrival $registers]]
    incr gate_index
  }
}
close $balance_log
puts [exec cat $balance_report]
