# ofe_tile settings: Vt swaps on the final database (trim.tcl)

# Sign-off read the tile's setup within 0.1 ps of the final stage's (run 29: 9.6 ps both), so a
# small margin serves; hold at FF is kept above the eco stage's own margin.
set trim_setup_margin 3
set trim_hold_margin 5
set trim_paths 50
set trim_rounds 5
# hold at FF (ps) below which path cells take the slower flavour
set trim_hold_target 0
