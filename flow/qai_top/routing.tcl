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

# The spine's signals that turn into the south band hug the corner of u_slice3, where
# the platform's 0.25 left one track of overflow. M3 keeps more of its tracks.
set_global_routing_layer_adjustment M3 0.2
