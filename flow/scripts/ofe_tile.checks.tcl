# ofe_tile: the targets above cover the tile
