# Routing reserve by layer
# The spine's M2 and M3 are crowded with cell pins and the supply rails, so they keep the
# platform's reserve. M4 to M7 carry the long stream wires over the spine, where the grid's
# straps are already taken out of their capacity.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
