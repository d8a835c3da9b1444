# M5 and M6 hold no cell pins, and the grid's straps on them are already taken out of their
# capacity, so they keep a reserve of 0.15 in place of the flow's 0.25.
set_global_routing_layer_adjustment M5-M6 0.15
