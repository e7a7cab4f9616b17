# laypnr repairs setup and hold on the extracted routes, routes what it changed and
# takes back rounds that lose. The route step drops the flow's margin variables, so
# the margins of the tree step (5 ps setup, 10 ps hold) are repeated here.
repair_routed_timing -setup_margin 5 -hold_margin 10 -extract_args [list -ext_model_file $::env(RCX_RULES)]
