# ofe_tile pins: every signal on the east edge, which faces the spine at the top
# Once the top is built on the tile, the pins follow the frozen plan instead of the placement.
if {[info exists pin_plan]} {
  source $pin_plan
} else {
  place_pins -hor_layers $pin_layer -ver_layers M5 -exclude left:* -exclude top:* -exclude bottom:*
}
