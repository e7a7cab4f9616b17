# laypnr's own check of the routed metal: opens, dead ends, rings and joints.
set faults [check_wiring -verbose]
if { $faults > 0 } {
  utl::error FLW 805 "check_wiring found $faults faults after the change was routed"
}
