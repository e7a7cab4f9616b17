source $::env(QAI_FLOW)/scan/clock_port.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SPARE GROUP CONTENT
# Each group holds these cells by suffix. Gates take their inputs from the group's tie cell
# (net spare_NNN_low, since a Verilog reader keeps cells and nets in one name space) and
# leave their outputs open. The flip-flops are working scan flip-flops, so that a later
# change rewires only their D pin and the loads of QN.
set spare_cells {
  inv0  INVx2_ASAP7_75t_R
  inv1  INVx2_ASAP7_75t_R
  invl  INVx2_ASAP7_75t_L
  buf2  BUFx2_ASAP7_75t_R
  buf4  BUFx4_ASAP7_75t_R
  nand0 NAND2x1_ASAP7_75t_R
  nand1 NAND2x1_ASAP7_75t_R
  nandl NAND2x1_ASAP7_75t_L
  nor0  NOR2x1_ASAP7_75t_R
  nor1  NOR2x1_ASAP7_75t_R
  aoi   AOI21x1_ASAP7_75t_R
  oai   OAI21x1_ASAP7_75t_R
  xor   XOR2x1_ASAP7_75t_R
  xnor  XNOR2x1_ASAP7_75t_R
  ff0   SDFHx1_ASAP7_75t_R
  ff1   SDFHx1_ASAP7_75t_R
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
if { [llength $points] < $group_count } {
  utl::error FLW 780 "[llength $points] occupied bins for $group_count spare groups"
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

# GROUP CENTRES
# Farthest-point seeds, then Lloyd rounds over the occupied bins weighted by their cells.
# Each centre ends on the nearest occupied bin, so that no group lands on a macro.
set first [lindex $points [expr { [llength $points] / 2 }]]
set centres [list $first]
set distances [lmap point $points { expr { abs([lindex $point 0] - [lindex $first 0]) + abs([lindex $point 1] - [lindex $first 1]) } }]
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
  set centres [lmap sum $sums centre $centres {
    lassign $sum sx sy count
    expr { $count > 0 ? [list [expr { $sx / $count }] [expr { $sy / $count }]] : $centre }
  }]
}
set centres [lmap centre $centres { lindex $points [lindex [nearest {*}$centre $points] 0] }]
set centres [lsort -integer -index 0 [lsort -integer -index 1 $centres]]

# CELLS
# The first spare flip-flop takes the clock port of the group's nearest register. The second
# takes the clock of the nearest register of another clock where one lies within
# QAI_SPARE_CLOCK_REACH um, as by the ring node, where a change can need a register of
# either domain; else the same clock. The tree is then built to each as to its neighbours,
# and the chains take it by location after this step.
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
set group 0
foreach centre $centres {
  lassign $centre x y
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
  set clock_nets [dict create ff0 [[$block findBTerm $first_port] getNet] ff1 [[$block findBTerm $second_port] getNet]]
  lappend spare_names "${prefix}_tie"
  foreach {suffix master_name} $spare_cells {
    set master [$db findMaster $master_name]
    if { $master eq "NULL" } {
      utl::error FLW 781 "no spare master $master_name"
    }
    set inst [odb::dbInst_create $block $master "${prefix}_$suffix"]
    lappend spare_names "${prefix}_$suffix"
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT" } {
        continue
      }
      set pin [$mterm getName]
      set iterm [$inst findITerm $pin]
      switch -- $pin {
        CLK { $iterm connect [dict get $clock_nets $suffix] }
        SE { $iterm connect $scan_enable }
        SI { }
        default { $iterm connect $tie_net }
      }
    }
  }
  set offset 0
  foreach name [lrange $spare_names end-[expr { [llength $spare_cells] / 2 }] end] {
    set inst [$block findInst $name]
    $inst setLocation [expr { $x + $offset }] $y
    $inst setPlacementStatus PLACED
    incr offset [[$inst getMaster] getWidth]
  }
  incr group
}

# Repair and sizing leave spare gates and ties alone. The flip-flops stay free, because
# the tree builder stops at a fixed sink.
foreach name $spare_names {
  if { ![string match *_ff? $name] } {
    set_dont_touch [get_cells $name]
  }
}

set farthest 0
foreach point $points {
  set farthest [expr { max($farthest, [lindex [nearest {*}$point $centres] 1]) }]
}
utl::info FLW 782 [format "%d spare groups of %d cells, farthest occupied bin %.1f um from a group" \
  $group_count [expr { [llength $spare_cells] / 2 + 1 }] [expr { double($farthest) / $dbu }]]
