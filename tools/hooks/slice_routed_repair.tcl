# laypnr repairs setup and hold on the extracted routes, routes what it changed and
# takes back rounds that lose. Both margins are the tree step's.
repair_routed_timing -setup_margin $::env(QAI_SETUP_MARGIN) -hold_margin $::env(QAI_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
