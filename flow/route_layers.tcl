# pin access takes about a fifth of metal2 in the densest rows and little of the layers above; the router
# already removes the tracks under the supply straps' via stacks (doc/floorplan.rst, routing capacity)
set_global_routing_layer_adjustment Metal2 0.20
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
