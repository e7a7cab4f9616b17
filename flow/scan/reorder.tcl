set block [ord::get_db_block]

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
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

# CLOCK TREE
# Each clock net below a port is a node: its own scan flops and the nets behind the
# buffers, inverters and clock gates that it drives. Register-file and slice clock pins
# end the walk. A node keeps the flops of its whole subtree and their centroid.
proc build_tree { net } {
  set own {}
  set child_nets {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set output NULL
    if { [string match SDFH* $master] && $pin eq "CLK" } {
      lappend own [list $inst {*}[centre $inst]]
    } elseif { [string match ICG* $master] && $pin eq "CLK" } {
      set output [[$inst findITerm GCLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB)} $master] && $pin eq "A" } {
      set output [[$inst findITerm Y] getNet]
    }
    if { $output ne "NULL" } {
      lappend child_nets $output
    }
  }

  set flops $own
  set children {}
  set height 0
  foreach child $child_nets {
    build_tree $child
    set node [dict get $::scan_tree [$child getName]]
    if { [llength [dict get $node flops]] == 0 } {
      continue
    }
    lappend children [$child getName]
    lappend flops {*}[dict get $node flops]
    set height [expr { max($height, [dict get $node height] + 1) }]
  }
  dict set ::scan_tree [$net getName] [dict create own $own children $children height $height \
    flops $flops centroid [centroid $flops]]
}

proc centroid { flops } {
  if { [llength $flops] == 0 } {
    return {0 0}
  }
  set x 0
  set y 0
  foreach flop $flops {
    incr x [lindex $flop 1]
    incr y [lindex $flop 2]
  }
  return [list [expr { $x / [llength $flops] }] [expr { $y / [llength $flops] }]]
}

proc distance { x0 y0 x1 y1 } {
  return [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
}

# ORDER WITHIN A GROUP
# Nearest neighbour from the current end of the chain, then 2-opt on the open path.
proc order_group { flops } {
  lassign $::scan_position x y
  set xs [list $x]
  set ys [list $y]
  set insts [list {}]
  set rest $flops
  while { [llength $rest] > 0 } {
    set best 0
    set best_distance ""
    set index 0
    foreach flop $rest {
      set d [distance $x $y [lindex $flop 1] [lindex $flop 2]]
      if { $best_distance eq "" || $d < $best_distance } {
        set best $index
        set best_distance $d
      }
      incr index
    }
    lassign [lindex $rest $best] inst x y
    lappend xs $x
    lappend ys $y
    lappend insts $inst
    set rest [lreplace $rest $best $best]
  }

  set count [llength $xs]
  for { set pass 0 } { $pass < 20 } { incr pass } {
    set improved 0
    for { set i 0 } { $i < $count - 2 } { incr i } {
      set xi [lindex $xs $i]
      set yi [lindex $ys $i]
      set xn [lindex $xs [expr { $i + 1 }]]
      set yn [lindex $ys [expr { $i + 1 }]]
      set edge [distance $xi $yi $xn $yn]
      for { set j [expr { $i + 2 }] } { $j < $count } { incr j } {
        set xj [lindex $xs $j]
        set yj [lindex $ys $j]
        set gain [expr { $edge - [distance $xi $yi $xj $yj] }]
        if { $j + 1 < $count } {
          set xk [lindex $xs [expr { $j + 1 }]]
          set yk [lindex $ys [expr { $j + 1 }]]
          set gain [expr { $gain + [distance $xj $yj $xk $yk] - [distance $xn $yn $xk $yk] }]
        }
        if { $gain > 0 } {
          set first [expr { $i + 1 }]
          set xs [concat [lrange $xs 0 $i] [lreverse [lrange $xs $first $j]] [lrange $xs [expr { $j + 1 }] end]]
          set ys [concat [lrange $ys 0 $i] [lreverse [lrange $ys $first $j]] [lrange $ys [expr { $j + 1 }] end]]
          set insts [concat [lrange $insts 0 $i] [lreverse [lrange $insts $first $j]] [lrange $insts [expr { $j + 1 }] end]]
          set xn [lindex $xs $first]
          set yn [lindex $ys $first]
          set edge [distance $xi $yi $xn $yn]
          set improved 1
        }
      }
    }
    if { !$improved } {
      break
    }
  }
  set ::scan_position [list [lindex $xs end] [lindex $ys end]]
  return [lrange $insts 1 end]
}

# ORDER BY CLOCK GROUP
# A node whose flops sit on leaf nets of one driver is a group: a shift path inside it
# shares all but the last stage of the clock and needs no hold delay, while one that
# parts near the root needed one or two. Above the groups, the flops of a node and its
# subtrees are taken whole, the nearest first, so that consecutive flops part as low in
# the tree as it allows.
proc order_node { name } {
  set node [dict get $::scan_tree $name]
  if { [dict get $node height] <= 1 } {
    return [order_group [dict get $node flops]]
  }
  set items {}
  if { [llength [dict get $node own]] > 0 } {
    lappend items [list own [centroid [dict get $node own]]]
  }
  foreach child [dict get $node children] {
    lappend items [list $child [dict get $::scan_tree $child centroid]]
  }
  set order {}
  while { [llength $items] > 0 } {
    lassign $::scan_position x y
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      lassign [lindex $item 1] item_x item_y
      set d [distance $x $y $item_x $item_y]
      if { $best_distance eq "" || $d < $best_distance } {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set item [lindex $items $best 0]
    set items [lreplace $items $best $best]
    if { $item eq "own" } {
      lappend order {*}[order_group [dict get $node own]]
    } else {
      lappend order {*}[order_node $item]
    }
  }
  return $order
}

# SCAN FLOPS BY CLOCK
# QAI_SCAN_CHAINS gives each chain as port index and clock, such as 35:ring_clk.
set chains_by_clock {}
foreach chain $::env(QAI_SCAN_CHAINS) {
  lassign [split $chain :] index clock
  dict lappend chains_by_clock $clock $index
}
set ::scan_tree {}
set flop_count 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr flop_count
  }
}
set ordered_count 0
set chains {}
dict for {clock indexes} $chains_by_clock {
  set indexes [lsort -integer $indexes]
  set clock_net [[$block findBTerm $clock] getNet]
  build_tree $clock_net

  # The order starts at the scan input of the clock's first chain.
  set scan_in [$block findBTerm "scan_in\[[lindex $indexes 0]\]"]
  set box [$scan_in getBBox]
  set ::scan_position [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set order [order_node [$clock_net getName]]
  set total [llength $order]
  incr ordered_count $total
  set count [llength $indexes]
  if { $total < $count } {
    utl::error FLW 723 "only $total scan flops on $clock for $count chains"
  }

  # The last flop drives scan_out, which must never be a synchronizer's first stage.
  set position 0
  foreach index $indexes {
    set first [expr { $position * $total / $count }]
    set last [expr { ($position + 1) * $total / $count - 1 }]
    set part [lrange $order $first $last]
    set end [expr { [llength $part] - 1 }]
    while { $end > 0 && [is_sync_first_stage [lindex $part $end]] } {
      incr end -1
    }
    if { $end == 0 } {
      utl::error FLW 724 "chain $index holds only synchronizer first stages"
    }
    dict set chains $index [concat [lrange $part 0 [expr { $end - 1 }]] [lrange $part [expr { $end + 1 }] end] \
      [list [lindex $part $end]]]
    incr position
  }
}
if { $ordered_count != $flop_count } {
  utl::error FLW 725 "the clock trees reach $ordered_count of $flop_count scan flops"
}

# STITCH AGAIN
# Every SI moves to the QN net of its new predecessor, and each scan_out buffer to the
# new last flop. A buffer that drove only an SI before is removed.
set dbu [$block getDbUnitsPerMicron]
set released {}
# The order is written beside the layout, in the stage's own work folder, because the
# placement's chain file no longer matches it.
set file [open "$::env(WORK_HOME)/scan_chains.txt" w]
dict for {c order} [lsort -stride 2 -integer -index 0 $chains] {
  set scan_in [$block findBTerm "scan_in\[$c\]"]
  set driver [$block findInst "scan_out_buffer_$c"]
  if { $scan_in eq "NULL" || $driver eq "NULL" } {
    utl::error FLW 726 "no port scan_in\[$c\] or buffer scan_out_buffer_$c"
  }
  set net [$scan_in getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_in_$c"]
    $scan_in connect $net
  }
  set length 0
  foreach inst $order {
    set input [$inst findITerm SI]
    if { [$input getNet] ne $net } {
      if { [$input getNet] ne "NULL" } {
        lappend released [[$input getNet] getName]
      }
      $input disconnect
      $input connect $net
    }
    set net [[$inst findITerm QN] getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
      [$inst findITerm QN] connect $net
    }
  }
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $net
  $driver setLocation {*}[centre [lindex $order end]]
  $driver setPlacementStatus PLACED

  puts $file "chain $c scan_in\[$c\] scan_out\[$c\] [llength $order]"
  set previous ""
  foreach inst $order {
    puts $file [string map {\\ {}} [$inst getName]]
    if { $previous ne "" } {
      set length [expr { $length + [distance {*}[centre $previous] {*}[centre $inst]] }]
    }
    set previous $inst
  }
  utl::info FLW 727 [format "chain %d: %d flops, %.0f um between neighbours" $c [llength $order] [expr { double($length) / $dbu }]]
}
close $file

set removed 0
foreach name [lsort -unique $released] {
  set net [$block findNet $name]
  while { $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set inst [[lindex [$net getITerms] 0] getInst]
    if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [[$inst findITerm Y] getNet] ne $net } {
      break
    }
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $upstream
  }
}
utl::info FLW 728 "scan chains ordered by clock group, $removed buffers left without loads removed"
estimate_parasitics -placement
