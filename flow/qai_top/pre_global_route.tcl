source $::env(QAI_FLOW)/qai_top/routing.tcl
source $::env(QAI_FLOW)/repair.tcl

# HOLD ON GLOBAL ROUTES
# Repair here takes only the ends that miss hold. Padding every end to the margin on the
# global routes as well, and again on the extracted ones, put 3,663 buffers into the top
# for ends at +0.9 to +5 ps, and a margin of 0 still pads ends that meet narrowly. Just
# under 0 the repair leaves those, and the routed repair pads to the margin once.
set ::env(HOLD_SLACK_MARGIN) -0.1
