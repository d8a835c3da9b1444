# Routing reserve by layer
# The spine's M2 and M3 are crowded with cell pins and the supply rails, so they keep the
# platform's reserve. M4 to M7 carry the long stream wires over the spine, where the grid's
# straps are already taken out of their capacity.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# The trunk, the halves, the quarter feeds and the upper levels of each tree reach no register,
# and each of their stages drives up to 120 um of wire. On M4 such a stage took about 50 ps at
# the slow corner (trial top-t1), most of it in the wire's resistance, so they route on M6 and M7.
set_routing_layers -signal M2-M7 -clock M6-M7
