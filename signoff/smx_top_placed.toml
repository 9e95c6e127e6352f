# Tile views of the placed and routed tile
[[macro]]
name = "smx_tile"
lef = "build/smx_tile/views/smx_tile.lef"
gds = "build/smx_tile/final.gds"
lib = { slow = "build/smx_tile/views/smx_tile_slow.lib", typical = "build/smx_tile/views/smx_tile_typical.lib", fast = "build/smx_tile/views/smx_tile_fast.lib" }
