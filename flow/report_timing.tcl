source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(QAI_EXPORT_ODB) $::env(QAI_EXPORT_SDC)
estimate_parasitics -placement

set report $::env(QAI_TIMING_REPORT)
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 30 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
