set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set align [expr { round($::env(QAI_ALIGN) * $dbu) }]

# SLICES
# u_slice0 to u_slice3 form the west column, north to south, mirrored so that
# their pins face the spine; u_slice4 to u_slice7 form the east column.
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "qai_slice" } {
    set numbers [regexp -all -inline {\d+} [$inst getName]]
    if { $numbers eq {} } {
      utl::error FLW 750 "slice [$inst getName] has no number"
    }
    dict set slices [lindex $numbers end] $inst
  }
}
if { [lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7} } {
  utl::error FLW 751 "expected slices 0 to 7, found [lsort [dict keys $slices]]"
}

set width [expr { round($::env(QAI_SLICE_WIDTH) * $dbu) }]
set height [expr { round($::env(QAI_SLICE_HEIGHT) * $dbu) }]
set spine [expr { round($::env(QAI_SPINE_WIDTH) * $dbu) }]
set row_pitch [expr { round($::env(QAI_ROW_PITCH) * $dbu) }]
set north_row [expr { (([$core yMax] - round($::env(QAI_NORTH_BAND) * $dbu) - $height) / $align) * $align }]

dict for {index inst} $slices {
  set row [expr { $index % 4 }]
  if { $index < 4 } {
    set x [$core xMin]
    set orient MY
  } else {
    set x [expr { [$core xMin] + $width + $spine }]
    set orient R0
  }
  set y [expr { $north_row - $row * $row_pitch }]
  place_macro -macro_name [$inst getName] -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -orientation $orient
  $inst setPlacementStatus FIRM
}
