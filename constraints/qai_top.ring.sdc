# RING CLOCK
# ring_clk is asynchronous to clk. No clock groups are set, so that every crossing keeps the bounds below.
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 38 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# RING PORTS
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max $other_ps [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]

# RING RESET
# ring_rst_n is asserted asynchronously and feeds only the ring reset synchronizer.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# SYNCHRONIZED HANDSHAKE
# access_req, access_ack and core_ready enter the other domain through two-flop
# synchronizers. The bound is one core period, so that the first stage has its full settling time.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells *u_sync_req.meta_q*]
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells *u_sync_req.meta_q*]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_cells {*u_sync_ack.meta_q* *u_sync_ready.meta_q*}]
set_false_path -hold -from [get_clocks clk] -to [get_cells {*u_sync_ack.meta_q* *u_sync_ready.meta_q*}]

# HELD REQUEST WORD
# access_write, access_addr and access_wdata are loaded one ring cycle before access_req
# rises and held until access_ack falls. The core reads them only after access_req has
# passed its synchronizer, at least two core cycles later, so one core period bounds them.
set_max_delay 1250 -ignore_clock_latency -from [get_cells {*access_write* *access_addr* *access_wdata*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {*access_write* *access_addr* *access_wdata*}] -to [get_clocks clk]

# HELD RESPONSE WORD
# access_rdata and access_error are loaded with the rising access_ack and held until
# access_req falls. The ring side captures them after access_ack has passed its synchronizer.
set_max_delay 1250 -ignore_clock_latency -from [get_cells {*access_rdata* *access_error*}] -to [get_clocks ring_clk]
set_false_path -hold -from [get_cells {*access_rdata* *access_error*}] -to [get_clocks ring_clk]
