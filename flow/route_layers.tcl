# every vertical wire between the band and the macro rows passes a strip or the middle gap, where the usual
# cuts (0.65 on metal2, 0.15 on metal4) overflowed by about 3,000 tracks; the gap's cells are sparse, so the
# vertical layers keep more of their tracks
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.15
