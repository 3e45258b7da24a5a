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
