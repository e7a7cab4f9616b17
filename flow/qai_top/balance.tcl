source $::env(QAI_FLOW)/qai_top/clock_groups.tcl

# BALANCE
# Each group is measured at SS, and a group that is early against the target gets a
# buffer, round by round. The target is the latest slice row at the start: the slices'
# own insertion is the one part of the tree that the top cannot shorten. The port FIFOs'
# gated groups read 35 to 45 ps later here than once routed and extracted, so they no
# longer set it; a group that is still late once routed is met by the routed balance.
lassign [clock_groups] groups pad_pins
set padded 0
set target ""
for { set round 0 } { $round < $::env(QAI_BALANCE_ROUNDS) } { incr round } {
  set means [dict create]
  dict for {name pins} $groups {
    dict set means $name [group_mean $pins slow]
  }
  if { $target eq "" } {
    set target [tcl::mathfunc::max {*}[dict values [dict filter $means key clk_slice_row*]]]
    dict for {name mean} $means {
      utl::info FLW 774 "balance start: group $name [format %.1f $mean] ps at SS"
    }
  }
  set early [dict filter $means script {name mean} { expr { $mean < $target - $::env(QAI_BALANCE_TOLERANCE) } }]
  utl::info FLW 772 "balance round $round: target [format %.1f $target] ps, groups from [format %.1f [tcl::mathfunc::min {*}[dict values $means]]] to [format %.1f [tcl::mathfunc::max {*}[dict values $means]]] ps, [dict size $early] early"
  if { [dict size $early] == 0 } {
    break
  }
  global_route -start_incremental
  dict for {name mean} $early {
    pad_clock {*}[dict get $pad_pins $name] clk_pad_$padded
    incr padded
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
utl::info FLW 773 "$padded balance buffers"
dict for {name pins} $groups {
  utl::info FLW 783 "balanced: group $name [format %.1f [group_mean $pins slow]] ps at SS, [format %.1f [group_mean $pins fast]] ps at FF"
}
