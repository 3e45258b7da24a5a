# Global route capacity

# Reserve 20% of the horizontal tracks for the detailed router, against the
# platform's 25%. With 25% the global route left one track short on a few
# edges just above the south macro row, where the macros block M2 and M4,
# and the detailed router closed those places without a violation.
foreach layer {M2 M4 M6} {
  set_global_routing_layer_adjustment $layer 0.20
}
