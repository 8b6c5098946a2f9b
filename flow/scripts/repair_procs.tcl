# Procedures of the repairs on routed databases (trim.tcl, fix.tcl)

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
