# PARASITICS AT EACH CORNER
# The stock report reads the extracted file once, which leaves hold at FF some
# picoseconds off, so it is read again for each corner.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# TIMING
set report [file join $::env(REPORTS_DIR) 6_final_timing.rpt]
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
foreach corner $::env(CORNERS) {
  set file [open $report a]
  puts $file "corner $corner"
  close $file
  report_check_types -scenes $corner -max_delay -min_delay -digits 1 >> $report
}
report_check_types -violators -max_slew -max_capacitance -max_fanout >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report

# CLOCK TREE
set ::env(QAI_CLOCK_STAGE) 6_final
source $::env(QAI_FLOW)/qai_top/report_clock.tcl
