set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::qai_trunk_cells {}

# SLICE ROWS AND SPINE
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "qai_slice" } {
    lappend slices $inst
  }
}
set boxes [lmap inst $slices { $inst getBBox }]
set tops [lsort -integer -decreasing -unique [lmap box $boxes { $box yMax }]]
set bottoms [lsort -integer -decreasing -unique [lmap box $boxes { $box yMin }]]
set north_edge [lindex $tops 0]
set south_edge [lindex $bottoms end]
set spine_west [tcl::mathfunc::min {*}[lmap box $boxes { $box xMax }]]
set spine_east [tcl::mathfunc::max {*}[lmap box $boxes { $box xMin }]]
set spine_x [expr { ($spine_west + $spine_east) / 2 }]
set centre_y [expr { ([lindex $bottoms 1] + [lindex $tops 2]) / 2 }]
set north_y [expr { ($north_edge + [$core yMax]) / 2 }]
set south_y [expr { ([$core yMin] + $south_edge) / 2 }]
set row_ys [lmap top $tops bottom $bottoms { expr { ($top + $bottom) / 2 } }]

# One trunk buffer centred on x y, driving a new clock net of the same name.
proc trunk_buffer { name x y input } {
  set block [ord::get_db_block]
  set trunk_master [[ord::get_db] findMaster $::env(QAI_TRUNK_BUFFER)]
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setLocation [expr { $x - [$trunk_master getWidth] / 2 }] [expr { $y - [$trunk_master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  lappend ::qai_trunk_cells $name
  return $net
}

# A straight run of stages buffers from x0 y0 to x1 y1, the last one at the end.
proc trunk_run { name x0 y0 x1 y1 stages input } {
  set net $input
  for { set stage 1 } { $stage <= $stages } { incr stage } {
    set x [expr { $x0 + ($x1 - $x0) * $stage / $stages }]
    set y [expr { $y0 + ($y1 - $y0) * $stage / $stages }]
    set net [trunk_buffer ${name}_$stage $x $y $net]
  }
  return $net
}

# TRUNK
# The clock enters on the west edge in the middle channel and runs along that channel
# to the centre of the spine. From there every tap gets a run of the same number of
# stages, so the north and south bands see equal branches.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_y [expr { ([[$clock_port getBBox] yMin] + [[$clock_port getBBox] yMax]) / 2 }]
set step [expr { round($::env(QAI_TRUNK_STEP) * $dbu) }]
set stages [expr { int(ceil(double($north_y - $centre_y) / $step)) }]

set root [trunk_buffer clk_trunk_root [expr { [$core xMin] + round(2 * $dbu) }] $pin_y $clock_net]
set centre [trunk_run clk_trunk_west [$core xMin] $centre_y $spine_x $centre_y 1 $root]

set taps [dict create]
dict set taps north [trunk_run clk_tap_north $spine_x $centre_y $spine_x $north_y $stages $centre]
dict set taps south [trunk_run clk_tap_south $spine_x $centre_y $spine_x $south_y $stages $centre]
foreach row {0 1 2 3} y $row_ys {
  dict set taps row$row [trunk_run clk_tap_row$row $spine_x $centre_y $spine_x $y $stages $centre]
}

# The port FIFOs' clock gates each drive a tree of their own below the gate, so they
# take a run one stage shorter than the band's registers. Their net spans the south band
# from the west edge, so the run ends midway between the outermost gates, where the
# farthest gate is nearest.
set gate_xs {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [lindex [$inst getLocation] 1] < $south_edge } {
    lappend gate_xs [lindex [$inst getLocation] 0]
  }
}
set gates_x [expr { ([tcl::mathfunc::min {*}$gate_xs] + [tcl::mathfunc::max {*}$gate_xs]) / 2 }]
dict set taps gates [trunk_run clk_tap_gates $spine_x $centre_y $gates_x $south_y [expr { $stages - 1 }] $centre]

# SLICE CLOCK PINS
# A slice clocks its own registers about 270 ps (SS) after its pin, so each row of
# slices hangs on a single stage from the centre.
set slice_nets [dict create]
foreach row {0 1 2 3} y $row_ys {
  dict set slice_nets $row [trunk_run clk_slice_row$row $spine_x $centre_y $spine_x $y 1 $centre]
}

# SINKS TO TAPS
# Slice pins go to their row's driver, clock gates to their own tap, band registers to
# their band's tap and the rest to the tap of the nearest slice row.
set moved [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { [lsearch -exact $::qai_trunk_cells [$inst getName]] >= 0 } {
    continue
  }
  lassign [$inst getLocation] x y
  if { [[$inst getMaster] isBlock] } {
    set row [lsearch -exact $tops [[$inst getBBox] yMax]]
    set net [dict get $slice_nets $row]
    set tap slice_row$row
  } elseif { [string match ICG* [[$inst getMaster] getName]] } {
    set tap gates
  } elseif { $y >= $north_edge } {
    set tap north
  } elseif { $y < $south_edge } {
    set tap south
  } else {
    set best ""
    foreach row {0 1 2 3} row_y $row_ys {
      if { $best eq "" || abs($y - $row_y) < $best } {
        set best [expr { abs($y - $row_y) }]
        set tap row$row
      }
    }
  }
  if { ![string match slice* $tap] } {
    set net [dict get $taps $tap]
  }
  $iterm disconnect
  $iterm connect $net
  dict incr moved $tap
}
dict for {tap count} $moved {
  utl::info FLW 770 "clock tap $tap takes $count sinks"
}

# TREES BELOW THE TAPS
# Only listed nets get a tree, so the nets behind the port FIFOs' clock gates and the
# ring clock are listed too. The gates' own tap stays a plain net of twelve pins.
set tree_nets {}
dict for {tap net} $taps {
  if { $tap ne "gates" } {
    lappend tree_nets [$net getName]
  }
}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm ring_clk] getNet] getName]
set ::env(CTS_ARGS) [concat $::env(QAI_CTS_ARGS) [list -clk_nets $tree_nets]]
utl::info FLW 771 "trees on [llength $tree_nets] nets"
