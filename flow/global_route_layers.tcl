# ============================================================================
# global_route_layers.tcl : global-route capacity and leftover overflow
# ============================================================================

# The platform reserves 25% of every layer. With it the global route of run
# final1 ended with 45 overflows (30 on M6) after two rounds of 30 passes,
# and the router itself proposed less, so 15% was reserved on every layer.
# With 15% the global route of run final7 ended with 42 overflows after 30
# passes (M6 18, M5 13, M4 9, M2 and M3 1 each), one track over in gcells
# above the macro columns, where M6 is the only horizontal layer (capacity 6,
# usage 7 at x 207 to 214 um, y 21.7 um over the link table), and the stock
# stage's later incremental route then dropped the routes (EST-0005). The
# router's markers of final4 lay on M2 to M4 next to the cells, so those
# layers keep their reserve and the upper layers, which cross the macros,
# give more: M2 and M3 15%, M4 10%, M5 to M7 5%.
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5-M7 0.05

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
