# REPAIR ON EXTRACTED ROUTES
# The plane inputs' hold paths lost up to 8 ps from the tree step to the extracted
# routes, so setup and hold are repaired once more on the routed slice. The router's
# own repair step stands in a hook of its own.
set ::clock_tree_built 1
foreach sdc $::env(QAI_LAYOUT_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]
source $::env(QAI_ROUTED_REPAIR_HOOK)
