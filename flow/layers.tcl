# Routing layers and placement density

if {$::env(DESIGN) eq "smx_tile"} {
  set top_layer M5
  # Spread the tile's cells over the whole core
  # The standard cells fill 41% of the free core at global placement. At a
  # density of 0.62 they crowded the north-west and left the south-east empty,
  # and the router left 23,859 violations after two passes (second pass).
  set placement_density 0.52
} else {
  set top_layer M7
  # Leave the west fence room to spread around the offset decoder
  set placement_density 0.70
}
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
