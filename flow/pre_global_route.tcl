# -----------------------------------------------------------------------------
# pre_global_route.tcl  Routing capacity by layer
# -----------------------------------------------------------------------------
# M2 and M3 keep the platform's 25% reserve for pin access. M4 to M7 carry
# long wires with few vias, so they keep 15%. Set here and not at the
# floorplan, because the placer would read them too.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# Clock nets route on M2 to M7 like signals. The platform holds them to M4 and
# above, where every one of the 19,000 clock pins took an M4 segment, and the
# flop-dense window and select areas overflowed (run trial-route).
set_routing_layers -signal M2-M7 -clock M2-M7
