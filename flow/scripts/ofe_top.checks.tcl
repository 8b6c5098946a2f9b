# ofe_top: outline, tile channels and link strips

set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict aspect [expr {$aspect >= 1.55 && $aspect <= 1.65}] [format "die %.1f x %.1f um, %.3f wide for 1.55 to 1.65" \
  [microns [$die dx]] [microns [$die dy]] $aspect]

# the channel between the upper and lower tile of each column
set channels {}
foreach {upper lower} {{^u_tile0$} {^u_tile2$} {^u_tile1$} {^u_tile3$}} {
  set upper_box [[lindex [find_insts $upper] 0] getBBox]
  set lower_box [[lindex [find_insts $lower] 0] getBBox]
  lappend channels [microns [expr {[$upper_box yMin] - [$lower_box yMax]}]]
}
verdict channels [expr {[tcl::mathfunc::max {*}$channels] <= 10.0 && [tcl::mathfunc::min {*}$channels] >= 0}] \
  "tile channels [join $channels { and }] um, at most 10"

# link cells inside their strips
# The strips are regions only when placement sets them (placement_link_regions). Without them
# each strip and its cells are found as ofe_top.place.tcl would find them.
set strips {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    foreach group [$region getGroups] {
      lappend strips [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$group getInsts]
    }
  }
}
if {![llength $strips]} {
  foreach tile_pattern $link_tiles {
    set tile [lindex [find_insts $tile_pattern] 0]
    set tile_box [$tile getBBox]
    if {[$tile getOrient] eq "R0"} {
      set x0 [$tile_box xMax]
      set x1 [expr {$x0 + [dbu $link_strip]}]
    } else {
      set x1 [$tile_box xMin]
      set x0 [expr {$x1 - [dbu $link_strip]}]
    }
    set members {}
    foreach iterm [$tile getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $link_fanout_limit} continue
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst ne $tile && ![[$inst getMaster] isBlock]} { dict set members [$inst getName] $inst }
      }
    }
    lappend strips [list $x0 [$tile_box yMin] $x1 [$tile_box yMax]] [dict values $members]
  }
}
set outside {}
set members 0
foreach {box insts} $strips {
  lassign $box x0 y0 x1 y1
  foreach inst $insts {
    incr members
    set cell [$inst getBBox]
    if {[$cell xMin] < $x0 || [$cell xMax] > $x1 || [$cell yMin] < $y0 || [$cell yMax] > $y1} { lappend outside [$inst getName] }
  }
}
verdict link_strips [expr {$members > 0 && ![llength $outside]}] \
  "$members link cells, [llength $outside] outside their strips[expr {[llength $outside] ? " (e.g. [lrange $outside 0 2])" : ""}]"
