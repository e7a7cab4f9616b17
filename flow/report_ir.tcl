source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(QAI_EXPORT_ODB) $::env(QAI_EXPORT_SDC)
estimate_parasitics -placement

# A flat 20% toggle rate stands in for the workload's activity until the netlist
# runs in the testbench.
set_power_activity -input -activity 0.2
set_power_activity -global -activity 0.2
report_power

set voltage [expr { [lindex $::env(PWR_NETS_VOLTAGES) 1] }]
set_pdnsim_net_voltage -net VDD -voltage $voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD
analyze_power_grid -net VSS
