# Global route capacity

# Reserve 20% of the horizontal tracks for the detailed router, against the
# platform's 25%. With 25% the global route left one track short on a few
# edges just above the south macro row, where the macros block M2 and M4,
# and the detailed router closed those places without a violation.
foreach layer {M2 M6} {
  set_global_routing_layer_adjustment $layer 0.20
}

# Reserve 15% on M4. On release 3.0's outline the global route left one M4
# edge one track short at 20%, each time in another place over the band
# (an APB shadow and bank register cluster, then two filter edges), with
# M4 21% used in all.
set_global_routing_layer_adjustment M4 0.15

# Reserve 20% on M3 too. With the spare cell groups of release 3.1 the
# global route left one vertical M3 edge one track short at 25%, beside the
# ping-pong macros, in a place where release 3.0 had none.
set_global_routing_layer_adjustment M3 0.20
