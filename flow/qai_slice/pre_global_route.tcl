source $::env(QAI_FLOW)/repair.tcl

# HOLD ON GLOBAL ROUTES
# Repair here takes only the ends that miss hold. Padding every end to the margin on the
# global routes as well, and again on the extracted ones, put 3,663 buffers into the top
# for ends at +0.9 to +5 ps, and a margin of 0 still pads ends that meet narrowly. Just
# under 0 the repair leaves those, and the routed repair pads to the margin once.
set ::env(HOLD_SLACK_MARGIN) -0.1

# The plane broadcast crosses the payload register file on M6 between the supply
# straps. The platform's adjustment of 0.25 left four tracks of overflow there. Detailed
# routing cleared them, but changes are judged at global route, so M5 and M6 keep more
# of their tracks.
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
