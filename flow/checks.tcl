set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# check_setup only warns, so the counts are taken from its report.
set report [file join $::env(REPORTS_DIR) check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
set file [open $report]
set text [read $file]
close $file
if { [string trim $text] ne "" } {
  puts $text
  utl::error FLW 740 "constraints leave gaps; see $report"
}

# The check for constraints that match nothing reads the router's own messages.
if { ![info exists ::env(QAI_SDC_MATCH_CHECK)] } {
  utl::error FLW 739 "QAI_SDC_MATCH_CHECK names no check for unmatched constraints"
}
source $::env(QAI_SDC_MATCH_CHECK)

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    utl::error FLW 741 "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::error FLW 742 "macro $name lies outside the core"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    utl::error FLW 743 "macro $name is off the manufacturing grid"
  }
  # Register files sit on the row and site grid; hardened slices sit on the routing
  # tracks instead, where place_macro snaps them.
  if { $::env(QAI_MACROS_ON_ROWS) && (([$box yMin] - [$core yMin]) % round(0.27 * $dbu) != 0 || ([$box xMin] - [$core xMin]) % round(0.054 * $dbu) != 0) } {
    utl::error FLW 748 "macro $name is off the row and site grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      utl::error FLW 744 "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# SUPPLIES
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr open_supplies
    }
  }
}
if { $open_supplies > 0 } {
  utl::error FLW 745 "$open_supplies supply pins are on no net"
}

# Cells are legal only from detailed placement on; before that the grid alone is checked.
set grid_args {}
if { [info exists ::qai_grid_check_args] } {
  set grid_args $::qai_grid_check_args
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    check_power_grid -net [$net getName] {*}$grid_args
  }
}

# LEGAL PLACEMENT
if { $grid_args eq {} } {
  check_placement -verbose
}

# SCAN
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    foreach pin {SI SE} {
      if { [[$inst findITerm $pin] getNet] eq "NULL" } {
        utl::error FLW 746 "[$inst getName] has no $pin"
      }
    }
  }
}
utl::info FLW 747 "constraints, [llength $macros] macros, supplies and scan pins checked"
