set block [ord::get_db_block]

# Number of buffers between a net and the clock port, or -1 when a clock gate or an odd
# count of inverters stands on the way.
proc ungated_depth { net } {
  set depth 0
  set inverted 0
  while { [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || $depth > 40 } {
      return -1
    }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if { [regexp {^INV} $name] } {
      set inverted [expr { !$inverted }]
    } elseif { ![regexp {^(BUF|HB)} $name] } {
      return -1
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if { $net eq "NULL" } {
      return -1
    }
    incr depth
  }
  return [expr { $inverted ? -1 : $depth }]
}

# REGISTER FILE CLOCKS
# Each register file gets a clock buffer of its own, fed from the nearest net that
# drives leaf buffers of the register tree and placed beside that net's driver. The
# two clock pins load 50 fF, as much as a hundred flops: hung straight on a leaf they
# clocked that leaf's flops and the macro up to 190 ps late, and a buffer beside the
# macro loaded its feed with up to 100 um of wire, which put the port registers of
# that branch 37 ps behind the mean. The long wire is now on the buffer's own output.
set seen {}
set feeds {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  if { [ungated_depth $net] > 0 } {
    set feed [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    set feed_driver [[$feed getFirstOutput] getInst]
    dict set feeds [$feed getName] [list $feed {*}[$feed_driver getLocation]]
  }
}
if { [dict size $feeds] == 0 } {
  utl::error FLW 761 "no ungated net that feeds leaf buffers found"
}

set clock_buffer [[ord::get_db] findMaster $::env(QAI_MACRO_CLOCK_BUFFER)]
set macros {}
foreach pair $::qai_macro_clock_pins {
  dict lappend macros [lindex $pair 0] [lindex $pair 1]
}
dict for {inst_name pins} $macros {
  set inst [$block findInst $inst_name]
  set pin_box [[[$inst findITerm [lindex $pins 0]] getMTerm] getBBox]
  lassign [$inst getLocation] x y
  set y [expr { $y + ([$pin_box yMin] + [$pin_box yMax]) / 2 }]

  set feed ""
  set feed_distance 0
  dict for {name candidate} $feeds {
    lassign $candidate net feed_x feed_y
    set distance [expr { abs($feed_x - $x) + abs($feed_y - $y) }]
    if { $feed eq "" || $distance < $feed_distance } {
      set feed $net
      set feed_distance $distance
      set location [list $feed_x $feed_y]
    }
  }

  set buffer [odb::dbInst_create $block $clock_buffer "clkbuf_regfile_[string map {. _} $inst_name]"]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_regfile_[string map {. _} $inst_name]"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin_name $pins {
    [$inst findITerm $pin_name] connect $net
  }
  utl::info FLW 762 "$inst_name clocked by [$buffer getName] from [$feed getName], [format %.1f [expr { $feed_distance / double([$block getDbUnitsPerMicron]) }]] um from its pins"
}

source $::env(QAI_FLOW)/scan/reorder.tcl

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival, which exists only now, so the
# constraints are read again before timing is repaired.
set ::clock_tree_built 1
foreach sdc $::env(QAI_LAYOUT_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REGISTER FILE CLOCK ARRIVAL
# A register file asks 50 ps of hold on every input, and its inputs have over 600 ps of
# setup slack, so its clock is placed ahead of the registers that feed it. Hung from a
# leaf feed it came 29 to 36 ps after the mean at SS, which cost about 430 hold buffers.
# Each buffer moves up the tree, one level at a time, while that brings its pins nearer
# to the target ahead of the mean.
proc rising_arrival { pin } {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if { [regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  utl::error FLW 763 "$pin has no rising clock arrival"
}

set latencies {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend latencies [rising_arrival [get_pins "[string map {\\ {}} [$inst getName]]/CLK"]]
  }
}
set target [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] - $::env(QAI_REGFILE_CLOCK_LEAD) }]
dict for {inst_name pins} $macros {
  set buffer [$block findInst "clkbuf_regfile_[string map {. _} $inst_name]"]
  set pin "$inst_name/[lindex $pins 0]"
  set gap [expr { [rising_arrival [get_pins $pin]] - $target }]
  while { $gap > 0 } {
    set feed [[$buffer findITerm A] getNet]
    set feed_driver [[$feed getFirstOutput] getInst]
    set parent [[$feed_driver findITerm A] getNet]
    if { $parent eq "NULL" || [llength [$parent getBTerms]] > 0 } {
      break
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $parent
    estimate_parasitics -placement
    set next_gap [expr { [rising_arrival [get_pins $pin]] - $target }]
    if { abs($next_gap) >= abs($gap) } {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $feed
      estimate_parasitics -placement
      break
    }
    set gap $next_gap
  }
  utl::info FLW 764 [format "%s clocked %.1f ps from the target, %.1f ps ahead of the mean at SS" $inst_name $gap \
    [expr { $::env(QAI_REGFILE_CLOCK_LEAD) - $gap }]]
}
report_worst_slack -max
report_worst_slack -min

# REPAIR
source $::env(QAI_FLOW)/repair.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min

source $::env(QAI_FLOW)/report_clock.tcl
