source $::env(QAI_FLOW)/pins.tcl

set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set core [$block getCoreArea]

# STRETCHES OF THE EDGES
set boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "qai_slice" } {
    lappend boxes [$inst getBBox]
  }
}
set tops [lsort -integer -decreasing -unique [lmap box $boxes { $box yMax }]]
set bottoms [lsort -integer -decreasing -unique [lmap box $boxes { $box yMin }]]
set spine_west [tcl::mathfunc::min {*}[lmap box $boxes { $box xMax }]]
set spine_east [tcl::mathfunc::max {*}[lmap box $boxes { $box xMin }]]

set reach [expr { round($::env(QAI_INNER_STRETCH) * $dbu) }]
set stretches [dict create \
  west_column    [list [$core xMin] $spine_west] \
  west_inner     [list [expr { $spine_west - $reach }] $spine_west] \
  east_inner     [list $spine_east [expr { $spine_east + $reach }]] \
  spine          [list $spine_west $spine_east] \
  east_column    [list $spine_east [$core xMax]] \
  north_band     [list [lindex $tops 0] [$core yMax]] \
  middle_channel [list [lindex $tops 2] [lindex $bottoms 1]] \
  south_band     [list [$core yMin] [lindex $bottoms end]]]

# PINS
set placed {}
foreach side {north south west} {
  set layer $::env(QAI_PIN_LAYER_[string toupper $side])
  set groups {}
  foreach pair [read_pin_order $::env(QAI_PIN_ORDER_[string toupper $side])] {
    dict lappend groups {*}$pair
  }
  dict for {stretch names} $groups {
    lassign [dict get $stretches $stretch] low high
    set tracks [free_tracks $layer $side [expr { $low / $dbu + 0.5 }] [expr { $high / $dbu - 0.5 }]]
    place_pins_in_order $names $side $layer $tracks
    lappend placed {*}$names
  }
}
set missing [lmap name [signal_ports] { expr { $name in $placed ? [continue] : $name } }]
if { $missing ne {} } {
  utl::error FLW 754 "pin orders leave out $missing"
}
