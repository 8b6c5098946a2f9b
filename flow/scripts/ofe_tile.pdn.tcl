# ofe_tile grid: rails on M1 and M2, straps on M5 to M7, supply pins on M7

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 3.6
set m5_offset 0.3
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset

# Row ends at the banks
# The clock tree puts its buffers beside the SRAM clock pins, at the ends of the rows that stop
# at the bank halos. A rail that runs on for most of a pitch past its last strap dropped over 1%
# under a BUFx12 there, so every such end gets a strap pair of its own unless a regular pair
# already stands over the row close to it.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / $dbu}]
set core_east [expr {[$core xMax] / $dbu}]
set bank_halo 1.08
set pair_width [expr {2 * $m5_width + $m5_spacing}]
# pdngen drops a core strap that comes within a spacing of a bank grid, so pairs keep 0.3 um
# from the halo edge and from the regular pairs.
set clearance 0.3
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] / $dbu - $bank_halo}] [expr {[$box xMax] / $dbu + $bank_halo}]]
}
set row_ends {}
foreach keepout [lsort -unique $keepouts] {
  lassign $keepout west east
  lappend row_ends [list $west -1] [list $east 1]
}
set first_regular [expr {$core_west + $m5_offset - $m5_width / 2}]

foreach row_end $row_ends {
  lassign $row_end edge side
  set strap [expr {$side > 0 ? $edge + 0.1 : $edge - 0.1 - $pair_width}]
  set regular [expr {$first_regular + round(($strap - $first_regular) / $m5_pitch) * $m5_pitch}]
  if {abs($regular - $strap) < $pair_width + $clearance} {
    if {$side > 0 && $regular > $edge + $clearance} { continue }
    if {$side < 0 && $regular + $pair_width < $edge - $clearance} { continue }
    set strap [expr {$side > 0 ? $regular + $pair_width + $clearance : $regular - $pair_width - $clearance}]
  }
  if {$strap < $core_west || $strap + $pair_width > $core_east} { continue }
  set blocked 0
  foreach keepout $keepouts {
    lassign $keepout west east
    if {$strap + $pair_width > $west && $strap < $east} { set blocked 1 }
  }
  if {$blocked} { continue }
  # The offset places the centre of the pair's first strap.
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
    -number_of_straps 1 -offset [expr {$strap + $m5_width / 2 - $core_west}]
}

add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7 are spread to the deck's 45 nm cut spacing, which pdngen's default breaks.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# The banks' supply rails run along M4. Their own M5 straps take the place of the core's over them.
define_pdn_grid -name banks -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE \
  -orient {R0 MY} -halo [list $bank_halo 0.54 $bank_halo 0.54]
add_pdn_stripe -grid banks -layer M5 -width $m5_width -spacing $m5_spacing -pitch 2.7 -offset 1.35
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
