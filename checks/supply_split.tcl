# IR budget split between the levels, and the top's feed points under the bump pads
set check_name supply_split
source [file dirname [file normalize [info script]]]/common.tcl

proc drop_limit {path} {
  set text [read [set channel [open $path]]]
  close $channel
  if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)\s*$} $text -> limit]} { stop "$path sets no ir_drop_pct" }
  return $limit
}

# feed points as {net {{layer x y} ...}}, from the [power] sources of a TOML file
proc feed_points {path} {
  set text [read [set channel [open $path]]]
  close $channel
  set points {}
  set net ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*sources\.(\w+)\s*=} $line -> net]} continue
    if {[regexp {^\s*\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line -> layer x y]} {
      if {$net eq ""} { stop "$path has a point outside any sources list" }
      dict lappend points $net [list $layer $x $y]
    }
  }
  if {![dict size $points]} { stop "$path holds no sources" }
  return $points
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

run_check {
  set budget [number_setting IR_BUDGET 3.0]
  set pad [number_setting PAD_SIZE 16.0]
  set tile_limits [input_file TILE_LIMITS signoff/ofe_tile.limits.toml]
  set top_limits [input_file TOP_LIMITS signoff/ofe_top.limits.toml]
  set bumps [input_file BUMPS signoff/ofe_top.bumps.toml]
  set odb [input_file ODB build/ofe_top/final.odb]

  # budget split
  set tile_share [drop_limit $tile_limits]
  set top_share [drop_limit $top_limits]
  set together [expr {$tile_share + $top_share}]
  verdict [expr {$together <= $budget}] ir_split \
    [format "%.2f%% in a tile and %.2f%% at the top, %.2f%% together" $tile_share $top_share $together] "$budget%"

  read_kit_lefs
  read_db $odb
  set block [ord::get_db_block]
  if {$block eq "NULL"} { stop "$odb holds no block" }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $units} }]

  # feed points on their net's straps, grouped by pad
  # Points of one net within a pad's width of each other share a pad. A pad must hold at least
  # two points, because a single feed point a bump reads about 1.4 points more drop.
  set pads {}
  dict for {net points} [feed_points $bumps] {
    set db_net [$block findNet $net]
    if {$db_net eq "NULL"} { stop "$bumps feeds $net, which $odb does not have" }
    set straps {}
    foreach wire [$db_net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} continue
        dict lappend straps [[$box getTechLayer] getName] \
          [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $units} }]
      }
    }
    set off_metal {}
    set groups {}
    foreach point [lsort -real -index 2 [lsort -real -index 1 $points]] {
      lassign $point layer x y
      set on 0
      foreach box [expr {[dict exists $straps $layer] ? [dict get $straps $layer] : {}}] {
        if {[inside $x $y $box]} { set on 1; break }
      }
      if {!$on} { lappend off_metal "$layer ($x, $y)" }
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index 0] layer0 x0 y0
        if {abs($x - $x0) <= $pad && abs($y - $y0) <= $pad} {
          lset groups $index end+1 $point
          set placed 1
          break
        }
      }
      if {!$placed} { lappend groups [list $point] }
    }
    verdict [expr {![llength $off_metal]}] "$net feed_points_on_straps" \
      [expr {[llength $off_metal] ? "[llength $off_metal] of [llength $points] off the net's metal, e.g. [lrange $off_metal 0 2]" : "[llength $points] points on the net's straps in $odb"}] \
      "every point on its net's metal"

    set wide {}
    set single {}
    foreach group $groups {
      set xs [lmap point $group { lindex $point 1 }]
      set ys [lmap point $group { lindex $point 2 }]
      set low_x [tcl::mathfunc::min {*}$xs]
      set high_x [tcl::mathfunc::max {*}$xs]
      set low_y [tcl::mathfunc::min {*}$ys]
      set high_y [tcl::mathfunc::max {*}$ys]
      set center_x [expr {($low_x + $high_x) / 2}]
      set center_y [expr {($low_y + $high_y) / 2}]
      if {$high_x - $low_x > $pad || $high_y - $low_y > $pad} { lappend wide "($center_x, $center_y)" }
      if {[llength [lsort -unique [lmap point $group { lrange $point 1 2 }]]] < 2} { lappend single "($center_x, $center_y)" }
      lassign $die_box die_x0 die_y0 die_x1 die_y1
      set half [expr {$pad / 2}]
      if {$center_x - $half < $die_x0 || $center_x + $half > $die_x1 || $center_y - $half < $die_y0 || $center_y + $half > $die_y1} {
        lappend wide "($center_x, $center_y) off the die"
      }
      lappend pads [list $net $center_x $center_y]
    }
    set faults [concat [lmap place $wide { list "wide $place" }] [lmap place $single { list "single point $place" }]]
    verdict [expr {![llength $faults]}] "$net feed_points_under_pads" \
      [expr {[llength $faults] ? "[llength $faults] of [llength $groups] pads wrong, e.g. [join [lrange $faults 0 2] {; }]" : "[llength $groups] pads of 2 or more points, each within a pad and on the die"}] \
      "points within $pad um of each other, two or more a pad"
  }

  # pads of the two nets apart
  set closest 1e9
  set pair {}
  foreach first $pads {
    foreach second $pads {
      if {[lindex $first 0] eq [lindex $second 0]} continue
      set distance [expr {max(abs([lindex $first 1] - [lindex $second 1]), abs([lindex $first 2] - [lindex $second 2]))}]
      if {$distance < $closest} {
        set closest $distance
        set pair [list $first $second]
      }
    }
  }
  if {[llength $pair]} {
    verdict [expr {$closest >= $pad}] pads_apart [format "%.1f um between pads of %s and %s" $closest \
      [lindex $pair 0 0] [lindex $pair 1 0]] "at least $pad um"
  }
}
