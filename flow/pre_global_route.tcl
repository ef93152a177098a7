# -----------------------------------------------------------------------------
# pre_global_route.tcl  Routing capacity by layer
# -----------------------------------------------------------------------------
# M2 and M3 hold the cells' pin access, and the detailed router's violations
# gather there: with a 25% reserve on both, global routing loaded M2 to 53.9%
# and M3 to 52.9% of what was left, against 10% to 34% on M4 to M7. The first
# detailed-routing iteration then left 104,211 violations, 73% of them on M2
# and M3 (run trial-route), and 41,403 at 70% of that iteration with padded
# cells (run first-route). A larger reserve on M2 and M3 moves the longer
# wires up to M4 to M7, which keep 15%, but the window and picker area then
# overflows: 60% and 45% left 4,770 overflow after 20 extra iterations, and
# 45% and 35% left 64 after 30, 40% and 30% left 1 and 35% and 30% left 3
# (run first-route). M2 keeps 40% and M3 30%, and the router gets more extra
# iterations (GLOBAL_ROUTE_ARGS in the flow configuration). Set here and not at
# the floorplan, because the placer would read them too.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15

# Clock nets route on M2 to M7 like signals. The platform holds them to M4 and
# above, where every one of the 19,000 clock pins took an M4 segment, and the
# flop-dense window and select areas overflowed (run trial-route).
set_routing_layers -signal M2-M7 -clock M2-M7
