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
set outside 0
set members 0
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        incr members
        set cell [$inst getBBox]
        if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
          incr outside
        }
      }
    }
  }
}
verdict link_strips [expr {$members > 0 && !$outside}] "$members link cells, $outside outside their strips"
