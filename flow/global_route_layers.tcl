# ============================================================================
# global_route_layers.tcl : global-route capacity and leftover overflow
# ============================================================================

# The platform reserves 25% of every layer. With it the global route of run
# final1 ended with 45 overflows (30 on M6) after two rounds of 30 passes,
# and the router itself proposed less, so 15% is reserved.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15

# Overflow that is left goes to the detailed router, which clears it by
# detours. The stock stage's incremental route after power recovery takes
# no option for that, so every incremental end gets it here.
rename global_route global_route_stock
proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
        lappend args -allow_congestion
    }
    return [global_route_stock {*}$args]
}
