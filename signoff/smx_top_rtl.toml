# Tile without views, for early runs before the tile is placed
[[macro]]
name = "smx_tile"
