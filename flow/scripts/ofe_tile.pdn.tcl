# ofe_tile grid: rails on M1 and M2, straps on M5 to M7, supply pins on M7

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7 are spread to the deck's 45 nm cut spacing, which pdngen's default breaks.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# The banks' supply rails run along M4, under the M5 straps.
define_pdn_grid -name banks -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE \
  -orient {R0 MY} -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid banks -layers {M4 M5}
