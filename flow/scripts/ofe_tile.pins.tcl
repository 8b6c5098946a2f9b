# ofe_tile pins: every signal on the east edge, which faces the spine at the top
place_pins -hor_layers $pin_layer -ver_layers M5 -exclude left:* -exclude top:* -exclude bottom:*
