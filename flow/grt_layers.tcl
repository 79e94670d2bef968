# GLOBAL-ROUTE LAYER RESERVES
# The platform keeps a flat 25% of every layer. In run P12 global routing
# then used 36% of M2, 34% of M3 and 24% of M4 against 1 to 12% of M5 to
# M7, and 53,000 of the router's 69,431 first-iteration violations lay on
# M2 and M3, where the pins are reached. Larger reserves on the lowest
# layers send the global routes up and leave M2 and M3 to pin access. The
# placer keeps the platform's figures, which the floorplan stage set.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5-M7 0.25
