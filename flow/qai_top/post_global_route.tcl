# ROUTE AGAIN IN FULL
# The incremental routes after repair left one track of overflow at the south-east corner
# of u_slice3, where a full route with congestion rounds finds room. The guides are
# written again for the detailed router.
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt -verbose
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
