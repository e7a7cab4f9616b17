foreach lef $::env(QAI_ECO_LEFS) {
  read_lef $lef
}
read_def $::env(QAI_ECO_FINAL_DEF)
set_thread_count $::env(QAI_ECO_THREADS)

# CHECKS OF THE SPLICED LAYOUT
# The whole top is checked, held nets included, so a violation between a new wire and
# the held metal shows here even where the router's own report missed it.
if { ![design_is_routed -verbose] } {
  utl::error FLW 811 "the final DEF has unrouted nets"
}
set drc_report $::env(QAI_ECO_OUT)/final_drc.rpt
file delete -force $drc_report
drt::check_drc -output_file $drc_report
if { ![file exists $drc_report] || [file size $drc_report] > 0 } {
  utl::error FLW 812 "the final DEF breaks design rules, see $drc_report"
}
set antennas [check_antennas -report_file $::env(QAI_ECO_OUT)/final_antennas.rpt]
if { $antennas > 0 } {
  utl::error FLW 813 "the final DEF has $antennas antenna violations"
}
if { [info exists ::env(QAI_ECO_CHECK_HOOK)] && $::env(QAI_ECO_CHECK_HOOK) ne "" } {
  source $::env(QAI_ECO_CHECK_HOOK)
}
utl::info FLW 814 "final DEF routed, with no violation of design or antenna rules"
