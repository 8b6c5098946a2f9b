# Released views of `ofe_tile`

Generated files: `make release-views` copies them from the tile's build (`flow/scripts/views.tcl`,
one OpenROAD session a corner, on the routed and extracted tile). Do not edit them.

| file | contents |
|---|---|
| `ofe_tile.lef` | abstract LEF: outline, pins, routing blockages on M1 to M6 |
| `ofe_tile_SS.lib`, `ofe_tile_TT.lib`, `ofe_tile_FF.lib` | timing models at each corner, written without the input driver |
| `views.done` | the SHA-256 of the four files |

The top (`make top`) reads these views, so that it can be built while the tile is. The top's
sign-off reads the views of the tile's own build, whose GDS it places. `make check-views`
fails when the tile's build gives other views than these, and `make signoff` runs it; after a
change to the tile, `make release-views` and build the top again.

These come from tile run 38 (see `runs/runs.rst`).
