# Global route capacity of sfg_w256

source [file join [file dirname [info script]] global_route_layers.tcl]

# Reserve 20% on M5, as on M3. The read and write buses of each pair climb
# out of its channel on the vertical layers, and at the platform's 25% the
# global route left one vertical M5 edge one track short at the mouth of
# line store 2's channel, with no edge short of its real tracks.
set_global_routing_layer_adjustment M5 0.20

# Reserve 15% on M7, whose tracks the line-store buses use least (10% at
# global route). At the platform's 25%, and at 20%, the global route left one
# vertical edge one track over the reserve at the mouth of line store 2's
# channel, with free tracks on every edge.
set_global_routing_layer_adjustment M7 0.15
