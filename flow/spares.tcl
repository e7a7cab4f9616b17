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

# OCCUPIED BINS
# Groups are spread over the area that the level's own cells occupy, not by their density,
# so that the farthest cell is as near to a group as the count allows.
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
  dict set bins "[expr { $x / $bin }],[expr { $y / $bin }]" 1
  if { [string match SDFH* [$master getName]] } {
    lappend flops [list $inst $x $y]
  }
}
set points {}
foreach key [lsort [dict keys $bins]] {
  lassign [split $key ,] bx by
  lappend points [list [expr { $bx * $bin + $bin / 2 }] [expr { $by * $bin + $bin / 2 }]]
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
# Farthest-point seeds, then Lloyd rounds over the occupied bins. Each centre ends on the
# nearest occupied bin, so that no group lands on a macro.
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
  foreach point $points {
    set index [lindex [nearest {*}$point $centres] 0]
    lassign [lindex $sums $index] sx sy count
    lset sums $index [list [expr { $sx + [lindex $point 0] }] [expr { $sy + [lindex $point 1] }] [expr { $count + 1 }]]
  }
  set centres [lmap sum $sums centre $centres {
    lassign $sum sx sy count
    expr { $count > 0 ? [list [expr { $sx / $count }] [expr { $sy / $count }]] : $centre }
  }]
}
set centres [lmap centre $centres { lindex $points [lindex [nearest {*}$centre $points] 0] }]
set centres [lsort -integer -index 0 [lsort -integer -index 1 $centres]]

# CELLS
# A spare flip-flop takes the clock port of its nearest register, and the tree is then
# built to it as to that register. The chains take it by location after this step.
set scan_enable [[$block findBTerm scan_en] getNet]
set flop_points [lmap flop $flops { lrange $flop 1 2 }]
set spare_names {}
set group 0
foreach centre $centres {
  lassign $centre x y
  set prefix [format "spare_%03d" $group]
  set tie_net [odb::dbNet_create $block "${prefix}_low"]
  set tie [odb::dbInst_create $block [$db findMaster $tie_master] "${prefix}_tie"]
  [$tie findITerm L] connect $tie_net
  set neighbour [lindex $flops [lindex [nearest $x $y $flop_points] 0] 0]
  set clock_net [[$block findBTerm [clock_port [$neighbour findITerm CLK]]] getNet]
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
        CLK { $iterm connect $clock_net }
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
