proc setting { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default eq "" } {
    error "handoff_sdc: $name is not set"
  }
  return $default
}

proc need_file { path } {
  if { ![file isfile $path] || [file size $path] == 0 } {
    error "handoff_sdc: missing or empty file $path"
  }
  return $path
}

set root [setting HANDOFF_ROOT]
set level [setting HANDOFF_LEVEL]
set mode [setting HANDOFF_MODE]
set corner [setting HANDOFF_CORNER]
set sdc [need_file [setting HANDOFF_SDC]]
set spef [need_file [setting HANDOFF_SPEF]]
set odb [need_file [setting HANDOFF_ODB]]
set report_file [setting HANDOFF_REPORT]

# LAYOUT AND ONE CORNER
# One corner a session, as the views are written, because the port budgets take their reference
# pin and the reset bound from the clock arrivals of the corner that is loaded.
foreach lib [setting HANDOFF_LIBS] {
  read_liberty [need_file $lib]
}
read_db $odb
read_spef $spef
set layout "layout $odb [file mtime $odb]\nparasitics $spef [file mtime $spef]"

# CONSTRAINTS
# The mode constraints are sourced from the project's root after the tree is declared built, as
# the sign-off reads them. A written file is read alone, with no helper, to show that it needs none.
if { [setting HANDOFF_WRITTEN 0] } {
  read_sdc $sdc
  foreach command {at_mean_arrival mean_clock_arrival} {
    if { [info commands $command] ne "" } {
      error "handoff_sdc: $command is defined in a session that reads a written file"
    }
  }
} else {
  foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE [setting HANDOFF_ROLE]] {
    set ::$name $value
    set ::env($name) $value
  }
  set ::clock_tree_built 1
  set here [pwd]
  cd $root
  source $sdc
  cd $here
}
foreach clock [all_clocks] {
  if { ![get_property $clock is_virtual] } {
    set_propagated_clock $clock
  }
}

# Six decimals keep the reset bound, which holds a measured mean arrival, well below the
# report's resolution.
set written [setting HANDOFF_WRITE none]
if { $written ne "none" } {
  file mkdir [file dirname $written]
  write_sdc -no_timestamp -digits 6 $written
}

# The parasitics are read again because a port load that is set after an arrival has been
# asked for is timed wrongly until then.
read_spef $spef

# REPORT
set digits 3
set report [open $report_file w]
puts $report "level $level mode $mode corner $corner"
puts $report "constraints $sdc"
puts $report $layout
puts $report "clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"

foreach {check side} {setup max hold min} {
  with_output_to_variable worst [list report_worst_slack -$side -digits $digits]
  with_output_to_variable total [list report_tns -$side -digits $digits]
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
  set rows {}
  foreach end $ends {
    set clock [get_property $end endpoint_clock]
    lappend rows [format "%s %s %.${digits}f" [get_full_name [get_property $end endpoint]] \
      [expr { $clock in {"" NULL} ? "none" : [get_name $clock] }] [get_property $end slack]]
  }
  puts $report "\[$check\]"
  puts $report "worst [lindex $worst end]"
  puts $report "total [lindex $total end]"
  puts $report "endpoints [llength $rows]"
  foreach row [lsort -dictionary $rows] {
    puts $report $row
  }
}
puts $report "\[end\]"
close $report
