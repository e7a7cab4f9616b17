source $::env(QAI_FLOW)/pins.tcl

set order [lmap pair [read_pin_order $::env(QAI_PIN_ORDER)] { lindex $pair 1 }]
set missing [lmap name [signal_ports] { expr { $name in $order ? [continue] : $name } }]
if { $missing ne {} } {
  utl::error FLW 704 "pin order leaves out $missing"
}

# PINS WITHIN THE CORE SPAN
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set low [expr { [$core yMin] / double($dbu) + 1.0 }]
set high [expr { [$core yMax] / double($dbu) - 1.0 }]
set tracks [free_tracks $::env(QAI_PIN_LAYER) $::env(QAI_PIN_SIDE) $low $high]
place_pins_in_order $order $::env(QAI_PIN_SIDE) $::env(QAI_PIN_LAYER) $tracks
