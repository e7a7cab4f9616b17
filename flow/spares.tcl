source $::env(QAI_FLOW)/scan/clock_port.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# GROUP CONTENT
# QAI_SPARE_CELLS gives the cells of every group as suffix and master pairs, and
# QAI_SPARE_ANCHOR_CELLS those that an anchored group holds besides. Gates take their inputs
# from the group's tie cell (net spare_NNN_low, since a Verilog reader keeps cells and nets in
# one name space) and leave their outputs open. The flip-flops are working scan flip-flops, so
# that a later change rewires only their D pin and the loads of QN.
set spare_cells $::env(QAI_SPARE_CELLS)
set anchor_cells {}
if { [info exists ::env(QAI_SPARE_ANCHOR_CELLS)] } {
  set anchor_cells $::env(QAI_SPARE_ANCHOR_CELLS)
}
set suffixes {}
foreach cells [list $spare_cells $anchor_cells] {
  if { [llength $cells] % 2 } {
    utl::error FLW 783 "spare cells are not suffix and master pairs: $cells"
  }
  foreach {suffix master_name} $cells {
    if { [$db findMaster $master_name] eq "NULL" } {
      utl::error FLW 781 "no spare master $master_name"
    }
    if { $suffix in $suffixes || $suffix in {tie low} } {
      utl::error FLW 784 "spare suffix $suffix is not unique"
    }
    lappend suffixes $suffix
  }
}
set tie_master TIELOx1_ASAP7_75t_R
set group_count $::env(QAI_SPARE_GROUPS)
set bin [expr { round($::env(QAI_SPARE_BIN) * $dbu) }]

# CHANNELS
# A channel is the gap between two macros stacked in one column. It holds repeaters and hold
# cells of the nets that cross it, and no logic that a change could join.
set ::qai_macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend ::qai_macro_boxes [$inst getBBox]
  }
}

proc in_channel { x y } {
  set below 0
  set above 0
  foreach box $::qai_macro_boxes {
    if { $x < [$box xMin] || $x > [$box xMax] } {
      continue
    }
    if { [$box yMax] <= $y } {
      set below 1
    }
    if { [$box yMin] >= $y } {
      set above 1
    }
  }
  return [expr { $below && $above }]
}

proc on_macro { x y } {
  foreach box $::qai_macro_boxes {
    if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
      return 1
    }
  }
  return 0
}

# OCCUPIED BINS
# The level's own cells outside the channels are counted in bins. Groups are seeded over the
# occupied bins and then drawn toward the cells, so that the logic that a change joins has
# spares near it. A first top with groups spread by area alone put ten of 28 in the channels,
# and one by the registers of the ring, where a change of the register ring needed some forty
# gates.
set bins {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { ![in_channel $x $y] } {
    dict incr bins "[expr { $x / $bin }],[expr { $y / $bin }]"
  }
  if { [string match SDFH* [$master getName]] } {
    lappend flops [list $inst $x $y]
  }
}
set points {}
set weights {}
foreach key [lsort [dict keys $bins]] {
  lassign [split $key ,] bx by
  lappend points [list [expr { $bx * $bin + $bin / 2 }] [expr { $by * $bin + $bin / 2 }]]
  lappend weights [dict get $bins $key]
}

# Groups go to bins whose centre lies clear of the macros and channels. Global placement
# leaves cells over a macro's edge, and the legalizer pushed a group on such a bin into the
# channel beyond.
set sites {}
foreach point $points {
  if { ![on_macro {*}$point] && ![in_channel {*}$point] } {
    lappend sites $point
  }
}
if { [llength $sites] < $group_count } {
  utl::error FLW 780 "[llength $sites] occupied bins for $group_count spare groups"
}

proc nearest { x y centres } {
  set best 0
  set best_distance ""
  set index 0
  foreach centre $centres {
    set d [expr { abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) }]
    if { $best_distance eq "" || $d < $best_distance } {
      set best $index
      set best_distance $d
    }
    incr index
  }
  return [list $best $best_distance]
}

# ANCHORED GROUPS
# A group stands at the centre of the cells of each unit in QAI_SPARE_ANCHORS, and
# QAI_SPARE_SPINE groups stand evenly down the die's vertical centre line between the bands,
# where changes have needed more spares than an even spread leaves there. Each moves to the
# nearest bin that can take a group.
set anchors {}
set patterns {}
if { [info exists ::env(QAI_SPARE_ANCHORS)] } {
  set patterns $::env(QAI_SPARE_ANCHORS)
}
set unit_sums [lrepeat [llength $patterns] {0 0 0}]
if { [llength $patterns] } {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] ne "CORE" } {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set index 0
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set box [$inst getBBox]
        lassign [lindex $unit_sums $index] sx sy count
        lset unit_sums $index [list [expr { $sx + ([$box xMin] + [$box xMax]) / 2 }] \
          [expr { $sy + ([$box yMin] + [$box yMax]) / 2 }] [expr { $count + 1 }]]
      }
      incr index
    }
  }
}
foreach pattern $patterns sum $unit_sums {
  lassign $sum sx sy count
  if { $count == 0 } {
    utl::error FLW 785 "no cell matches spare anchor $pattern"
  }
  lappend anchors [lindex $sites [lindex [nearest [expr { $sx / $count }] [expr { $sy / $count }] $sites] 0]]
}
if { [info exists ::env(QAI_SPARE_SPINE)] && $::env(QAI_SPARE_SPINE) > 0 } {
  set core [$block getCoreArea]
  set spine_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
  set low [expr { [$core yMin] + round($::env(QAI_SOUTH_BAND) * $dbu) }]
  set high [expr { [$core yMax] - round($::env(QAI_NORTH_BAND) * $dbu) }]
  set count $::env(QAI_SPARE_SPINE)
  for { set step 0 } { $step < $count } { incr step } {
    set y [expr { $low + (2 * $step + 1) * ($high - $low) / (2 * $count) }]
    lappend anchors [lindex $sites [lindex [nearest $spine_x $y $sites] 0]]
  }
}
set fixed [llength $anchors]
if { $fixed > $group_count } {
  utl::error FLW 786 "$fixed anchored spare groups for $group_count groups"
}

# GROUP CENTRES
# The anchored groups, then farthest-point seeds, then Lloyd rounds over the occupied bins
# weighted by their cells, in which the anchored groups stay put. Each centre then moves to
# the nearest bin that can take a group.
set centres $anchors
if { $fixed == 0 } {
  set centres [list [lindex $points [expr { [llength $points] / 2 }]]]
}
set distances [lmap point $points {
  lindex [nearest {*}$point $centres] 1
}]
while { [llength $centres] < $group_count } {
  set far 0
  set index 0
  foreach d $distances {
    if { $d > [lindex $distances $far] } {
      set far $index
    }
    incr index
  }
  set centre [lindex $points $far]
  lappend centres $centre
  set distances [lmap point $points d $distances {
    expr { min($d, abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])) }
  }]
}
for { set round 0 } { $round < 12 } { incr round } {
  set sums [lrepeat $group_count {0 0 0}]
  foreach point $points weight $weights {
    set index [lindex [nearest {*}$point $centres] 0]
    lassign [lindex $sums $index] sx sy count
    lset sums $index [list [expr { $sx + $weight * [lindex $point 0] }] [expr { $sy + $weight * [lindex $point 1] }] \
      [expr { $count + $weight }]]
  }
  set index 0
  set centres [lmap sum $sums centre $centres {
    lassign $sum sx sy count
    expr { [incr index] > $fixed && $count > 0 ? [list [expr { $sx / $count }] [expr { $sy / $count }]] : $centre }
  }]
}
set index 0
set centres [lmap centre $centres {
  list {*}[lindex $sites [lindex [nearest {*}$centre $sites] 0]] [expr { [incr index] <= $fixed }]
}]
set centres [lsort -integer -index 0 [lsort -integer -index 1 $centres]]

# CELLS
# The flip-flops of a group take turns between the clock port of the group's nearest register
# and that of the nearest register of another clock where one lies within
# QAI_SPARE_CLOCK_REACH um, as by the ring node, where a change can need a register of either
# domain; else all take the first. The tree is then built to each as to its neighbours, and
# the chains take it by location after this step.
set scan_enable [[$block findBTerm scan_en] getNet]
set reach 0
if { [info exists ::env(QAI_SPARE_CLOCK_REACH)] } {
  set reach [expr { round($::env(QAI_SPARE_CLOCK_REACH) * $dbu) }]
}
set flops_by_port {}
foreach flop $flops {
  dict lappend flops_by_port [clock_port [[lindex $flop 0] findITerm CLK]] [lrange $flop 1 2]
}
set spare_names {}
set spare_flops {}
set group 0
foreach centre $centres {
  lassign $centre x y anchored
  set prefix [format "spare_%03d" $group]
  set tie_net [odb::dbNet_create $block "${prefix}_low"]
  set tie [odb::dbInst_create $block [$db findMaster $tie_master] "${prefix}_tie"]
  [$tie findITerm L] connect $tie_net
  set by_distance {}
  dict for {port points} $flops_by_port {
    lappend by_distance [list $port [lindex [nearest $x $y $points] 1]]
  }
  set by_distance [lsort -integer -index 1 $by_distance]
  set first_port [lindex $by_distance 0 0]
  set second_port $first_port
  if { [llength $by_distance] > 1 && [lindex $by_distance 1 1] <= $reach } {
    set second_port [lindex $by_distance 1 0]
  }
  set clock_nets [list [[$block findBTerm $first_port] getNet] [[$block findBTerm $second_port] getNet]]
  set group_cells $spare_cells
  if { $anchored } {
    set group_cells [concat $spare_cells $anchor_cells]
  }
  set members [list $tie]
  set turn 0
  foreach {suffix master_name} $group_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "${prefix}_$suffix"]
    lappend members $inst
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT" } {
        continue
      }
      set pin [$mterm getName]
      set iterm [$inst findITerm $pin]
      switch -- $pin {
        CLK {
          $iterm connect [lindex $clock_nets [expr { [incr turn] % 2 == 0 }]]
          lappend spare_flops $inst
        }
        SE { $iterm connect $scan_enable }
        SI { }
        default { $iterm connect $tie_net }
      }
    }
  }
  set offset 0
  foreach inst $members {
    $inst setLocation [expr { $x + $offset }] $y
    $inst setPlacementStatus PLACED
    incr offset [[$inst getMaster] getWidth]
    lappend spare_names [$inst getName]
  }
  incr group
}

# Repair and sizing leave spare gates and ties alone. The flip-flops stay free, because
# the tree builder stops at a fixed sink.
foreach name $spare_names {
  if { [$block findInst $name] ni $spare_flops } {
    set_dont_touch [get_cells $name]
  }
}

set farthest 0
foreach point $points {
  set farthest [expr { max($farthest, [lindex [nearest {*}$point $centres] 1]) }]
}
utl::info FLW 782 [format "%d spare groups (%d anchored) of %d spare cells, farthest occupied bin %.1f um from a group" \
  $group_count $fixed [llength $spare_names] [expr { double($farthest) / $dbu }]]
