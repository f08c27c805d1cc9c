# ============================================================================
# pre_global_route.tcl : global-route capacity of the lower layers
# ============================================================================

# The detailed router of run full2 still had 16,781 markers after three
# passes, most of them end-of-line keep-outs on M2 and corner spacing on M3,
# which carried half the wire. The global route therefore leaves more of M2
# and M3 free for pin access and sends longer wires up to M4 to M6.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.20
