# SLVT share and hold-buffer area of one level's routed database
set check_name cell_mix
source [file dirname [file normalize [info script]]]/common.tcl

run_check {
  set design [setting DESIGN ofe_tile]
  set odb [input_file ODB build/$design/final.odb]
  set slvt_limit [number_setting SLVT_LIMIT 32]
  set hold_limit [number_setting HOLD_LIMIT 8]
  set hold_base_limit [number_setting HOLD_BASE_LIMIT 6]

  read_kit_lefs
  read_db $odb
  set block [ord::get_db_block]
  if {$block eq "NULL"} { stop "$odb holds no block" }
  set name [$block getName]

  # standard cells only
  # Fillers and decaps (CORE SPACER) and taps (CORE WELLTAP) carry no logic, so they are left
  # out of both the counts and the area. Macros and hardened blocks are left out too.
  set cells 0
  set slvt 0
  set area 0
  set hold_area 0
  set hold_masters {}
  set physical 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      incr physical
      continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    # repair_timing -hold names every cell it inserts hold<N>, at the top of the hierarchy
    if {[regexp {^hold\d+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $cell_area}]
      dict incr hold_masters [$master getName]
    }
  }
  if {$cells == 0} { stop "$odb holds no standard cell" }

  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set area_um2 [expr {$area / $units / $units}]
  set hold_um2 [expr {$hold_area / $units / $units}]
  set hold_cells [tcl::mathop::+ 0 {*}[dict values $hold_masters]]
  note "$name cells" [format "%d standard cells, %.1f um2, %d fillers, decaps and taps left out" $cells $area_um2 $physical]
  set slvt_share [expr {100.0 * $slvt / $cells}]
  verdict [expr {$slvt_share <= $slvt_limit}] "$name slvt_share" [format "%.1f%% (%d of %d cells)" $slvt_share $slvt $cells] "$slvt_limit%"

  set hold_share [expr {100.0 * $hold_area / $area}]
  set figure [format "%.2f%% (%d cells, %.1f of %.1f um2)" $hold_share $hold_cells $hold_um2 $area_um2]
  verdict [expr {$hold_share < $hold_limit}] "$name hold_area_share" $figure "under $hold_limit%"
  verdict [expr {$hold_share < $hold_base_limit}] "$name hold_area_share_base" $figure "under $hold_base_limit%"
  # A hold cell that is no buffer or delay cell means the naming rule no longer holds.
  set strangers [dict filter $hold_masters script {master count} { expr {![regexp {^(BUF|HB)} $master]} }]
  verdict [expr {[dict size $strangers] == 0}] "$name hold_cells_are_buffers" [expr {[dict size $strangers] ? $strangers : "all"}] "BUF or HB masters only"
  if {$hold_cells} {
    note "$name hold_masters" [lsort -stride 2 -index 1 -integer -decreasing $hold_masters]
  } else {
    note "$name hold_masters" "no cell named hold<N>, so no hold repair has run on this database"
  }
}
