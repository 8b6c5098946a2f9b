# ofe_top grid: rails on M1 and M2, straps on M5 to M7 outside the tiles, mesh on M8 and M9
# with the supply pins on M9

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 runs at twice run 30's density (pitch 10.8 um), for the north edge's drop below.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.0
# The tiles' M7 pins join the mesh only where M8 crosses them, so M8, which carries no
# signal, runs at twice M9's density.
# In run 30 VDD dropped most (19.8 mV) along the north edge, which lies up to 50 um from the
# last row of VDD bumps, and least within 25 um of a row, so the drop is mostly in the
# vertical straps between the bumps and the cells. M8 and M9 straps take the layers' largest
# width, 2.0 um against run 30's 1.6, and M7 straps come twice as often. M9 keeps its pitch,
# since the bumps stand over every other M9 strap of their rail.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 12.5 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 25.0 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cuts are spread to the deck's spacing, which pdngen's default vias break above M6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The tiles' M7 supply pins meet the M8 mesh.
define_pdn_grid -name tiles -macro -cells ofe_tile -voltage_domains CORE -orient {R0 MY}
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch 0.078

# The SRAMs' supply rails run along M4, under the M5 straps.
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram7_256x32} -voltage_domains CORE \
  -orient {R0 MY} -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid srams -layers {M4 M5}
