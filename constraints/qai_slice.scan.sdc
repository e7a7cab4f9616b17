# SCAN CHAINS
set scan_ps [dict get {func 500 shift 4000} $qai_mode]
set_input_delay {*}$outside -max $scan_ps [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_ps [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
