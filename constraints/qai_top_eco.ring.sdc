# HELD REQUEST WORD OF THE METAL-ONLY CHANGE
# The change keeps access_wdata[2] (CONTROL[2]) in a spare flip-flop of the ring domain, loaded
# and held as the other request bits are, so the ring domain's spare flip-flops get their bound.
set ring_spares {}
foreach register [all_registers -clock ring_clk -cells] {
  if { [string match spare_* [get_name $register]] } {
    lappend ring_spares $register
  }
}
set_max_delay 1250 -ignore_clock_latency -from $ring_spares -to [get_clocks clk]
set_false_path -hold -from $ring_spares -to [get_clocks clk]
