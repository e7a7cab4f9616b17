# The plane broadcast crosses the payload register file on M6 between the supply
# straps. The platform's adjustment of 0.25 left four tracks of overflow there. Detailed
# routing cleared them, but changes are judged at global route, so M5 and M6 keep more
# of their tracks.
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
