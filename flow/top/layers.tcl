# Routing layers and global-route capacity of the top

# The global router takes the top routing layer as blocked over a macro that
# obstructs the layer below, so M7 over the partitions would be lost. We give
# it M8 with no capacity instead, and detailed routing stops at M7.
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M2-M6 0.10
set_global_routing_layer_adjustment M8 1.0

# Over the partitions the global router leaves M7 only two or three tracks
# a routing cell, the only vertical layer there, and any adjustment took the
# last one from some columns. The south pins' wires then turned off along
# the die edge into the channels (133 overflows at placement, none without
# the adjustment). The detailed router sees every M7 track.
set_global_routing_layer_adjustment M7 0.0

# Over the ping-pong SRAMs M6 is the only horizontal layer, and its wires
# there only pass through, so it keeps all of its tracks. Elsewhere it is
# less than a third used.
set_global_routing_layer_adjustment M6 0.0
