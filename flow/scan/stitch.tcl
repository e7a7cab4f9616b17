set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc new_net { name } {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  if { $net eq "NULL" } {
    utl::error FLW 730 "net $name exists already"
  }
  return $net
}

proc new_buffer { name master location } {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# Frees a port that synthesis tied to a constant, and removes the tie cell once it
# drives nothing else.
proc free_port { bterm } {
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    return
  }
  $bterm disconnect
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match TIE* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
    }
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

source $::env(QAI_FLOW)/scan/clock_port.tcl

# SCAN FLOPS
# QAI_SCAN_CHAINS gives each chain as port index and clock, such as 35:ring_clk.
set flops_by_clock {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lassign [centre $inst] x y
    dict lappend flops_by_clock [clock_port [$inst findITerm CLK]] [list $inst $x $y]
  }
}
set chains_by_clock {}
foreach chain $::env(QAI_SCAN_CHAINS) {
  lassign [split $chain :] index clock
  dict lappend chains_by_clock $clock $index
}
foreach clock [dict keys $flops_by_clock] {
  if { ![dict exists $chains_by_clock $clock] } {
    utl::error FLW 731 "[llength [dict get $flops_by_clock $clock]] scan flops on $clock, which has no chain"
  }
}

proc is_sync_first_stage { inst } {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $::env(QAI_SYNC_FIRST_STAGE) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# ORDER BY LOCATION
# Each clock's flops are cut into horizontal strips of equal count, one a chain. A
# chain runs east along the lower half of its strip and back west along the upper
# half, so it starts and ends near the scan pins; within a half it snakes through
# 2 um columns.
proc order_strip { strip } {
  set column [expr { 2 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set half [expr { [llength $strip] / 2 }]
  set order {}
  foreach part [list [lrange $strip 0 [expr { $half - 1 }]] [lrange $strip $half end]] direction {1 -1} {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set bin [expr { $x / $column }]
      set across [expr { ($bin % 2) ? -$y : $y }]
      lappend keyed [list [expr { $direction * $bin }] $across $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
  }

  # The last flop drives scan_out, which must never be a synchronizer's first stage.
  set end [expr { [llength $order] - 1 }]
  while { $end > 0 && [is_sync_first_stage [lindex $order $end]] } {
    incr end -1
  }
  if { $end == 0 } {
    utl::error FLW 732 "a chain holds only synchronizer first stages"
  }
  return [concat [lrange $order 0 [expr { $end - 1 }]] [lrange $order [expr { $end + 1 }] end] [list [lindex $order $end]]]
}

set chains {}
dict for {clock indexes} $chains_by_clock {
  set flops {}
  if { [dict exists $flops_by_clock $clock] } {
    set flops [dict get $flops_by_clock $clock]
  }
  set total [llength $flops]
  set count [llength $indexes]
  if { $total < $count } {
    utl::error FLW 737 "only $total scan flops on $clock for $count chains"
  }
  set by_y [lsort -integer -index 2 $flops]
  set position 0
  foreach index [lsort -integer $indexes] {
    set first [expr { $position * $total / $count }]
    set last [expr { ($position + 1) * $total / $count - 1 }]
    dict set chains $index [order_strip [lrange $by_y $first $last]]
    incr position
  }
}

# STITCH
set file [open $::env(QAI_SCAN_CHAIN_FILE) w]
dict for {c order} $chains {
  set scan_in [$block findBTerm "scan_in\[$c\]"]
  set scan_out [$block findBTerm "scan_out\[$c\]"]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
    utl::error FLW 733 "no port scan_in\[$c\] or scan_out\[$c\]"
  }

  set net [$scan_in getNet]
  if { $net eq "NULL" } {
    set net [new_net "scan_in_$c"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if { $net eq "NULL" } {
      set net [new_net "scan_q_[$inst getId]"]
      [$inst findITerm QN] connect $net
    }
  }

  # A buffer drives scan_out, so the port has a net of its own.
  free_port $scan_out
  set port_net [new_net "scan_out_$c"]
  $scan_out connect $port_net
  set driver [new_buffer "scan_out_buffer_$c" $buffer_master [centre [lindex $order end]]]
  [$driver findITerm A] connect $net
  [$driver findITerm Y] connect $port_net

  # Every SDFH stage inverts (QN only), so scan_out carries scan_in inverted once a flop.
  puts $file "chain $c scan_in\[$c\] scan_out\[$c\] [llength $order]"
  foreach inst $order {
    puts $file [string map {\\ {}} [$inst getName]]
  }
}
close $file
utl::info FLW 734 "scan chains of [lmap order [dict values $chains] { llength $order }] flops"

# SCAN ENABLE TREE
# Leaf buffers take runs of flops in chain order, which are neighbours; further
# levels gather the leaf buffers in the same way up to the port.
set fanout 24
set scan_enable [[$block findBTerm scan_en] getNet]
set loads {}
set chained {}
foreach order [dict values $chains] {
  foreach inst $order {
    lappend loads [$inst findITerm SE]
    dict set chained $inst 1
  }
}
foreach iterm [$scan_enable getITerms] {
  if { ![dict exists $chained [$iterm getInst]] } {
    lappend loads $iterm
  }
}
set level 0
while { [llength $loads] > $fanout } {
  set drivers {}
  for { set i 0 } { $i < [llength $loads] } { incr i $fanout } {
    set group [lrange $loads $i [expr { $i + $fanout - 1 }]]
    set x 0
    set y 0
    foreach iterm $group {
      lassign [centre [$iterm getInst]] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set index [llength $drivers]
    set location [list [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]]
    set buffer [new_buffer "scan_en_buffer_${level}_$index" $buffer_master $location]
    set net [new_net "scan_en_${level}_$index"]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_enable
    lappend drivers [$buffer findITerm A]
  }
  set loads $drivers
  incr level
}
utl::info FLW 735 "scan_en tree of $level levels"
