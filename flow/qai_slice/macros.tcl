set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set align [expr { round($::env(QAI_ALIGN) * $dbu) }]
set site [expr { round(0.054 * $dbu) }]
# The pins are 24 nm squares on the macro's west edge. A macro x on a common multiple
# of the site and the M5 pitch (0.432 um) puts every pin under an M5 track.
set column [expr { round(0.432 * $dbu) }]
set halo [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]

proc instances_of { master_name count } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  if { [llength $found] != $count } {
    utl::error FLW 710 "expected $count instances of $master_name, found [llength $found]"
  }
  return [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } $found]
}

proc snap_down { value pitch } {
  return [expr { ($value / $pitch) * $pitch }]
}

proc place_at { inst x y } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -orientation $::env(QAI_MACRO_ORIENT) -exact
  $inst setPlacementStatus FIRM
}

# Soft keep-out in front of the pin edge: global placement leaves it free for the
# hold buffers that repair puts on every register-file input.
proc keep_out_pin_edge { inst depth } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set width [expr { round($depth * $dbu) }]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [expr { [$box xMin] - $width }] [$box yMin] [$box xMin] [$box yMax]]
  $blockage setSoft
}

# PAYLOAD STORE
# The merge window sits in the column between the spine-side pins and the payload
# macro. The column is wider than 14 um, so its rows still get taps.
set payload [instances_of fakeregfile_64x64 1]
set payload_master [$payload getMaster]
set window_column [expr { round(17.28 * $dbu) }]
set x [snap_down [expr { [$core xMin] + $window_column }] $column]
set y [snap_down [expr { [$core yMax] - [$payload_master getHeight] }] $align]
place_at $payload $x $y
keep_out_pin_edge $payload $::env(QAI_KEEPOUT_PAYLOAD)

# PLANE STORE
# Both halves stack on the outer edge, centred on the slice height, pins facing
# the interpolator in the middle of the slice.
set planes [instances_of fakeregfile_128x64 2]
set plane_master [[lindex $planes 0] getMaster]
set x [snap_down [expr { [$core xMax] - [$plane_master getWidth] }] $column]
set stack [expr { 2 * [$plane_master getHeight] + 2 * $halo }]
set y [snap_down [expr { ([$core yMin] + [$core yMax] - $stack) / 2 }] $align]
foreach plane $planes {
  place_at $plane $x $y
  keep_out_pin_edge $plane $::env(QAI_KEEPOUT_PLANE)
  set y [expr { $y + [snap_down [expr { [$plane_master getHeight] + 2 * $halo + $align - 1 }] $align] }]
}
