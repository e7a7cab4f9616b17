source $::env(QAI_FLOW)/qai_top/clock_groups.tcl

# BALANCE
# Each group is measured at SS and at FF, and a group that is early at both corners against the
# latest group of QAI_BALANCE_TARGET gets a buffer, round by round. The slices' own insertion is
# the one part of the tree that the top cannot shorten, so the latest slice row sets the targets.
# The port FIFOs' gated groups and the north band's deep tree gain less speed from SS to FF than
# the trunk's other taps, so a group on time at SS can be late at FF. A buffer gains speed as the
# trunk does and cannot mend that, so such a group is left as it is, and the hold repair on the
# extracted routes covers what remains.
lassign [clock_groups] groups pad_pins
set padded 0
set target ""
for { set round 0 } { $round < $::env(QAI_BALANCE_ROUNDS) } { incr round } {
  set means [dict create]
  foreach scene {slow fast} {
    dict for {name pins} $groups {
      dict set means $scene $name [group_mean $pins $scene]
    }
  }
  if { $target eq "" } {
    set reference [dict filter [dict get $means slow] key $::env(QAI_BALANCE_TARGET)]
    set target [tcl::mathfunc::max {*}[dict values $reference]]
    set fast_target [tcl::mathfunc::max {*}[dict values [dict filter [dict get $means fast] key $::env(QAI_BALANCE_TARGET)]]]
    dict for {name mean} [dict get $means slow] {
      utl::info FLW 774 "balance start: group $name [format %.1f $mean] ps at SS, [format %.1f [dict get $means fast $name]] ps at FF"
    }
  }
  set early [dict filter [dict get $means slow] script {name mean} {
    expr { $mean < $target - $::env(QAI_BALANCE_TOLERANCE)
           && [dict get $means fast $name] < $fast_target - $::env(QAI_BALANCE_FAST_TOLERANCE) }
  }]
  set slow_means [dict values [dict get $means slow]]
  utl::info FLW 772 "balance round $round: target [format %.1f $target] ps at SS and [format %.1f $fast_target] ps at FF, groups from [format %.1f [tcl::mathfunc::min {*}$slow_means]] to [format %.1f [tcl::mathfunc::max {*}$slow_means]] ps at SS, [dict size $early] early"
  if { [dict size $early] == 0 } {
    break
  }
  global_route -start_incremental
  # A group within twice the tolerance gets the smaller buffer, so that it does not overshoot.
  dict for {name mean} $early {
    set cell $::env(QAI_PAD_BUFFER)
    if { $mean > $target - 2 * $::env(QAI_BALANCE_TOLERANCE) } {
      set cell $::env(QAI_ROUTED_PAD_BUFFER)
    }
    pad_clock {*}[dict get $pad_pins $name] clk_pad_$padded $cell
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
