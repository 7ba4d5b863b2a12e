# Before global routing

# Derate the upper layers less than the platform's 25%. The top's spine carries
# buses on them over few cells, and the partitions' pins on M5 stand 0.5 um apart,
# which left one gcell at a clock pin short of tracks.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# Keep the clock trunk and the upper levels of the leaf trees on M6 and M7
set_routing_layers -clock M6-M7
