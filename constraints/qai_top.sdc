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
# The top's timing views are written without drivers, which the chip would otherwise count twice.
if {![info exists qai_port_drivers] || $qai_port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc top_budget {direction delay ports} {
  upvar outside outside
  set_${direction}_delay {*}$outside -max $delay [get_ports $ports]
  set_${direction}_delay {*}$outside -min 0 [get_ports $ports]
}

if {$qai_mode eq "func"} {
  set quad_ps 560
  set plane_ps 500
  set texture_ps 500
  set attribute_ps 625
  set other_ps 625
} else {
  set quad_ps 4000
  set plane_ps 4000
  set texture_ps 4000
  set attribute_ps 4000
  set other_ps 4000
}

# quad link
top_budget input $quad_ps {quad_valid quad_data[*]}
top_budget output $quad_ps quad_ready

# plane link
top_budget input $plane_ps {plane_valid plane_data[*]}
top_budget output $plane_ps plane_ready

# texture bus
top_budget input $texture_ps {tex_in[*]}
top_budget output $texture_ps {tex_out[*]}

# attribute ports
top_budget input $attribute_ps {attr*_ready}
top_budget output $attribute_ps {attr*_valid attr*_data[*] attr*_last attr*_slice}

# scan enable and core reset
top_budget input $other_ps {scan_en rst_n}

# CORE RESET
# rst_n is asserted asynchronously and feeds only the reset synchronizer, which gives it
# two cycles to settle. The bound is the port budget plus 625 ps on the die, counted from the
# mean clock arrival like the budget itself, because -ignore_clock_latency drops the capture
# latency but not the latency of the budget's reference pin.
# With both corners loaded, as in the layout's sessions, the slow corner's mean is taken, because
# the bound is a setup check.
if {[catch {mean_clock_arrival clk} clock_mean]} {
  set clock_mean [mean_clock_arrival clk slow]
}
set reset_bound [expr {$other_ps + 625 + $clock_mean}]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# RING CLOCK AND CROSSING
source [file join [file dirname [info script]] qai_top.ring.sdc]
