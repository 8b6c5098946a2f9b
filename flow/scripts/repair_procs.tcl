# Procedures of the repairs on routed databases (trim.tcl, fix.tcl, automotive.tcl)

# pins over the max slew limit, from the timer's report; a line that the pattern misses stops
# the stage
proc slew_violators {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    } elseif {[regexp {VIOLATED} $line]} {
      flow_fail "unparsed slew line: $line"
    }
  }
  return [lsort -unique $pins]
}

# A routed database with its extraction. The SDC is read after the extraction, since it
# picks its port budgets' reference pin at the clock's mean arrival when it is read, and
# the extraction again after the SDC, since a set_load read after it is timed wrongly until
# then.
proc load_routed {stage spef} {
  global signal_layers clock_layers route_adjustments routed_spef
  load_checkpoint_corners $stage
  set ::clock_tree_built 1
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  set routed_spef $spef
  set_layer_parasitics
  read_routed_parasitics
  read_constraints $::env(SDC)
  read_routed_parasitics
}
proc read_routed_parasitics {} {
  global routed_spef
  foreach corner {SS FF} { read_spef -corner $corner $routed_spef }
}

# Cells whose cell_signature (the calling stage's: master or footprint, place, orientation,
# then pins and nets) differs from the one in routed_cells, each with its kind
proc change_kind {before after} {
  if {$before eq ""} { return new }
  if {[lindex $before 0] ne [lindex $after 0]} { return resized }
  if {[lrange $before 1 2] ne [lrange $after 1 2]} { return moved }
  return reconnected
}
proc changed_cells {routed_cells} {
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set before [expr {[dict exists $routed_cells $name] ? [dict get $routed_cells $name] : ""}]
    set after [cell_signature $inst]
    if {$before ne $after} { dict set changed $inst [change_kind $before $after] }
  }
  return $changed
}

# the cells not named free held in place while the rest are legalized
proc legalize_free {free} {
  global placement_padding placement_max_displacement
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $free $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  set_placement_padding -global -right $placement_padding
  detailed_placement -max_displacement $placement_max_displacement
  foreach inst $held { $inst setPlacementStatus PLACED }
  if {[catch {check_placement -verbose} message]} { flow_fail "check_placement: $message" }
  global_connect
  check_supplies
}

# A signal net's wire goes, once; rerouted holds the nets whose wires went.
proc destroy_wire {net} {
  global rerouted
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} return
  if {[dict exists $rerouted [$net getName]]} return
  dict set rerouted [$net getName] 1
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
# A new, resized or moved cell's nets lose their wires, and of a reconnected cell only the
# nets on the pins whose net changed.
proc destroy_changed_wires {routed_cells changed} {
  dict for {inst kind} $changed {
    set before [expr {$kind eq "new" ? "" : [dict get $routed_cells [$inst getName]]}]
    set old_nets [dict create {*}[lrange $before 3 end]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set pin [[$iterm getMTerm] getName]
      if {$kind ne "reconnected" || ![dict exists $old_nets $pin] || [dict get $old_nets $pin] ne [$net getName]} {
        destroy_wire $net
      }
    }
  }
}

# Pin access and the route of fix_placed.odb, each step in an OpenROAD session of its own
# (fix_route.tcl), until the route writes fix.odb. The router keeps its own copy of the design from its first command in a session
# and does not read the database's wires again: in a session on top run 42's eco database, a
# net's wire copied onto another net after a first check_drc gave no new violation in a
# second one, while the same copy made before the first gave 9 shorts. So a route restarted
# in the session after DRT-1231 never sees the wires that the restart has ripped up.
# FIX_STEP=access runs pin_access and rips up the wires around cells with a signal pin that
# has no access point (exit 2) until there are none; FIX_STEP=route routes and writes
# fix.odb, or rips up around the pin that stopped it (exit 2) and leaves the route to the
# next try. Returns the access rounds, the route's retries, the nets whose wires the steps
# ripped up and the route's violations, from fix_route.state.
proc route_session {step} {
  set ::env(FIX_STEP) $step
  flush stdout
  if {![catch {exec openroad -exit -no_init $::env(FLOW_DIR)/scripts/fix_route.tcl >@ stdout 2>@ stderr} message options]} {
    return 0
  }
  set code [dict get $options -errorcode]
  if {[lindex $code 0] eq "CHILDSTATUS" && [lindex $code 2] == 2} { return 2 }
  flow_fail "fix_route.tcl $step: $message ($code)"
}
proc route_in_sessions {access_limit retry_limit} {
  global out
  file delete -force $out/fix_route.state $out/fix.odb
  set access_rounds 0
  set retries 0
  while 1 {
    while {[route_session access] == 2} {
      if {[incr access_rounds] >= $access_limit} {
        puts "route: cells keep a pin without access point after $access_rounds rounds; the route goes on"
        break
      }
    }
    if {[route_session route] == 0} break
    if {[incr retries] >= $retry_limit} {
      flow_fail "detailed_route stopped on pin access $retries times"
    }
  }
  if {![file exists $out/fix.odb]} {
    flow_fail "the route session wrote no fix.odb"
  }
  set ripped 0
  set violations ""
  set f [open $out/fix_route.state]
  foreach line [split [read $f] \n] {
    switch -- [lindex $line 0] {
      ripped { incr ripped [lindex $line 2] }
      violations { set violations [lindex $line 1] }
    }
  }
  close $f
  if {$violations eq ""} { flow_fail "$out/fix_route.state has no route violations line" }
  return [list $access_rounds $retries $ripped $violations]
}
