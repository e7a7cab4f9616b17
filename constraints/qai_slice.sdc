# CORE CLOCK
set clock_period [dict get {func 1250 shift 10000} $qai_mode]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so their arcs get 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# SCAN ENABLE
# The mode holds scan_en. The layout leaves it free so that shift paths get hold repair.
if {$qai_scan_en_case ne "free"} {
  set_case_analysis $qai_scan_en_case [get_ports scan_en]
}

# scan_en changes only between shift and capture, while both clocks run at the 10000 ps shift
# period. The layout bounds it by that period, so its tree is built for slew and hold alone.
if {$qai_scan_en_case eq "free"} {
  set_max_delay 10000 -from [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
# The slice's timing views are written without drivers, which the top would otherwise count twice.
if {![info exists qai_port_drivers] || $qai_port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc slice_budget {direction delay ports} {
  upvar outside outside
  set_${direction}_delay {*}$outside -max $delay [get_ports $ports]
  set_${direction}_delay {*}$outside -min 0 [get_ports $ports]
}

if {$qai_mode eq "func"} {
  set input_ps 500
  set output_ps 500
  set take_ps 750
  set valid_ps 900
} else {
  set input_ps 4000
  set output_ps 4000
  set take_ps 4000
  set valid_ps 4000
}

# control and reset
slice_budget input $input_ps {rst_n scan_en}
slice_budget output $output_ps {reset_done fold_event stall_event}

# quad link
slice_budget input $input_ps {quad_valid quad_data[*]}
slice_budget output $output_ps quad_credit

# plane broadcast
slice_budget input $input_ps {plane_valid plane_data[*]}

# The arbiter answers beat_valid with beat_take in the same cycle, so the round trip
# through the spine shares one period between the two ports.
slice_budget output $valid_ps beat_valid
slice_budget input $take_ps beat_take
slice_budget output $output_ps {beat_data[*] beat_last}

# retirement report
slice_budget output $output_ps {retire_valid retire_slot[*]}
