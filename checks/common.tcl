# Shared procedures of the project's own checks. The caller sets check_name first.

set root [file dirname [file dirname [file normalize [info script]]]]
set failures 0

# Inputs and limits come from the environment, because openroad passes no arguments to a script.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc number_setting {name default} {
  set value [setting $name $default]
  if {![string is double -strict $value]} { stop "$name is not a number: $value" }
  return $value
}

# a path from the environment as given, a default one from the repository's root
proc input_file {name default} {
  set path [setting $name [file join $::root $default]]
  if {![file isfile $path]} { stop "$name: no file $path" }
  if {[file size $path] == 0} { stop "$name: $path is empty" }
  return $path
}

set verdicts 0

proc verdict {passed item figure limit} {
  incr ::verdicts
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item $figure (limit $limit)"
  if {!$passed} { incr ::failures }
}

proc note {item text} {
  puts "INFO $item $text"
}

# A check that cannot run fails with its reason.
proc stop {reason} {
  puts "FAIL $::check_name could not run: $reason"
  exit 2
}

proc finish {} {
  if {$::failures} {
    puts "$::check_name: $::failures failed"
    exit 1
  }
  puts [expr {$::verdicts ? "$::check_name: all passed" : "$::check_name: figures only, nothing to pass"}]
  exit 0
}

proc run_check {body} {
  if {[catch {uplevel #0 $body} message options]} {
    stop [string map {"\n" " "} $message]
  }
  finish
}

proc read_kit_lefs {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach lef $macro_lefs { read_lef $lef }
}

proc read_kit_libs {corner} {
  suppress_msg 1212
  foreach lib [concat [corner_libs $corner] [macro_libs]] { read_liberty $lib }
}

# Output of a command. Warnings bypass OpenSTA's redirection inside openroad, where the
# logger's tee catches them. The redirection ends before any error goes on, or the error's
# message would be swallowed with the output.
proc captured {command {echo 1}} {
  set tee [expr {$echo && [info commands utl::teeStringBegin] ne ""}]
  if {$tee} { utl::teeStringBegin } else { sta::redirect_string_begin }
  set failed [catch {uplevel 1 $command} message options]
  set log [expr {$tee ? [utl::teeStringEnd] : [sta::redirect_string_end]}]
  if {$echo && !$tee} { puts -nonewline $log }
  if {$failed} { return -options $options $message }
  return $log
}

# A constraint that names nothing only warns in OpenSTA, so the warnings are counted.
proc read_constraints {sdc} {
  set log [captured [list read_sdc $sdc]]
  set misses [regexp -all -line {^(Warning|\[WARNING STA).* not found\.?$} $log]
  if {$misses} { stop "$sdc names $misses objects that do not exist" }
}

# Figures from a SPEF that misses nets would be wrong, so such a run stops. A driver that
# nothing reads has no wire in the SPEF: unused inputs (AHB address bits, scan inputs before
# stitching) and the dummy loads of the clock tree (clkload).
proc check_annotation {run} {
  set log [captured {report_parasitic_annotation -report_unannotated} 0]
  set counted 0
  set unread {}
  set missing {}
  set section ""
  foreach line [split $log "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
      incr counted
      continue
    }
    if {![regexp {^ (\S+)$} $line -> driver]} continue
    set pin [get_ports -quiet $driver]
    if {![llength $pin]} { set pin [get_pins -quiet $driver] }
    if {![llength $pin]} { stop "report_parasitic_annotation names $driver, which is no pin or port" }
    if {$section eq "unannotated" && [llength [get_fanout -from $pin -flat -levels 1]] <= 1} {
      lappend unread $driver
    } else {
      lappend missing "$section $driver"
    }
  }
  if {$counted != 2} { stop "report_parasitic_annotation gave no counts" }
  note $run "[llength $unread] drivers that nothing reads, without parasitics"
  if {[llength $missing]} { stop "[llength $missing] drivers without parasitics, such as [lrange $missing 0 4]" }
}

if {![info exists ::env(FLOW_HOME)]} { stop "FLOW_HOME is not set" }
source $root/flow/scripts/platform.tcl
foreach lib [concat [corner_libs SS] [corner_libs FF] [macro_libs] $tech_lef $cell_lefs $macro_lefs] {
  if {![file isfile $lib]} { stop "no kit file $lib" }
}
