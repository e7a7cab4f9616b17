# Over the slices M7 carries power only: the router gets no M7 capacity there.
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "qai_slice" } {
    set box [$inst getBBox]
    set_global_routing_region_adjustment \
      [list [expr { [$box xMin] / $dbu }] [expr { [$box yMin] / $dbu }] [expr { [$box xMax] / $dbu }] [expr { [$box yMax] / $dbu }]] \
      -layer M7 -adjustment 1.0
  }
}
