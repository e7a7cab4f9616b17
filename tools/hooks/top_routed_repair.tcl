# laypnr repairs setup and hold on the extracted routes, routes what it changed and
# takes back rounds that lose. Its timer put a port path's launch register 6 ps earlier
# than sign-off did, so setup gets a margin of 10 ps here; hold keeps the tree step's margin.
# At its default price of area the repair stopped with a scan port's long path still
# 25 ps short, so area is priced lower here, and the extra rounds try faster layers and
# the clocks of late registers.
set_opt_config -area_per_period 20
repair_routed_timing -setup_margin 10 -hold_margin $::env(QAI_HOLD_MARGIN) -more_rounds -all_gains \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
