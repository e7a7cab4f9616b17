foreach lef $::env(QAI_ECO_LEFS) {
  read_lef $lef
}
read_def $::env(QAI_ECO_SCRATCH_DEF)
set_thread_count $::env(QAI_ECO_THREADS)

# ROUTE THE CHANGED NETS
# Every other net is special wiring in the scratch DEF, so the router sees it as fixed
# metal and routes only the regular nets, which carry no wire yet.
set layers $::env(QAI_ECO_MIN_LAYER)-$::env(QAI_ECO_MAX_LAYER)
set_routing_layers -signal $layers
global_route -congestion_report_file $::env(QAI_ECO_OUT)/congestion.rpt

set drc_report $::env(QAI_ECO_OUT)/route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $::env(QAI_ECO_MIN_LAYER) \
  -top_routing_layer $::env(QAI_ECO_MAX_LAYER) -droute_end_iter 64 -verbose 1 {*}[expr { [info exists ::env(QAI_ECO_ROUTE_ARGS)] ? $::env(QAI_ECO_ROUTE_ARGS) : "" }]

# CHECKS
if { ![file exists $drc_report] } {
  utl::error FLW 801 "detailed route wrote no violation report"
}
set stream [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
if { $violations > 0 || [file size $drc_report] > 0 } {
  utl::error FLW 802 "detailed route left $violations violations, see $drc_report"
}
if { ![design_is_routed -verbose] } {
  utl::error FLW 803 "changed nets left unrouted"
}
if { [info exists ::env(QAI_ECO_CHECK_HOOK)] && $::env(QAI_ECO_CHECK_HOOK) ne "" } {
  source $::env(QAI_ECO_CHECK_HOOK)
}
utl::info FLW 804 "changed nets routed on $layers with no violation"

write_def $::env(QAI_ECO_ROUTED_DEF)
