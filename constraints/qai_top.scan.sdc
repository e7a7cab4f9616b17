# SCAN CHAINS
# Chains 0 to 34 shift on clk and chain 35 on ring_clk.
set scan_ps [dict get {func 625 shift 4000} $qai_mode]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max $scan_ps [get_ports $core_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$outside -max $scan_ps [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max $scan_ps [get_ports {scan_in[35]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$ring_outside -max $scan_ps [get_ports {scan_out[35]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[35]}]
