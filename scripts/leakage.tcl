# SETTINGS
proc setting { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default eq "" } {
    error "leakage: $name is not set"
  }
  return $default
}

proc need_file { path } {
  if { ![file isfile $path] || [file size $path] == 0 } {
    error "leakage: missing or empty file $path"
  }
  return $path
}

set level [setting LEAKAGE_LEVEL]
set corner [setting LEAKAGE_CORNER]
set report_file [setting LEAKAGE_REPORT]
set report [open $report_file.part w]
puts $report "leakage $level corner $corner"

# LIBERTY
# One corner a session. The register files and the slice's timing view come after the cells.
puts $report "\[liberty\]"
foreach lib [setting LEAKAGE_LIBS] {
  read_liberty [need_file $lib]
}
foreach library [get_libs *] {
  puts $report "[get_name $library]\t[get_property $library filename]"
}

# NETLIST AND PARASITICS
set netlist [need_file [setting LEAKAGE_NETLIST]]
set spef [need_file [setting LEAKAGE_SPEF]]
read_verilog $netlist
link_design $level
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
     || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  error "leakage: no annotation summary"
}
puts $report "\[design\]"
puts $report "netlist\t$netlist"
puts $report "parasitics\t$spef"
puts $report "unannotated drivers\t$unannotated"
puts $report "partially unannotated drivers\t$partial"

# POWER
# No activity is read, so the state-dependent leakage of each cell is weighted by the
# default duty of 0.5 at the inputs and registers, propagated through the logic.
set scene [lindex [sta::scenes] 0]
set design [sta::design_power $scene]
puts $report "\[power\]"
puts $report [format "design leakage W\t%.6e" [lindex $design 2]]

# INSTANCES
# Cells with no Liberty (taps, fillers, decaps) are black boxes and are listed as such.
puts $report "\[instances\]"
set count 0
foreach cell [get_cells *] {
  set lib_cell [get_property $cell liberty_cell]
  if { $lib_cell eq "" || $lib_cell eq "NULL" } {
    set library -
    set watts 0.0
  } else {
    set library [get_name [get_property $lib_cell library]]
    set watts [lindex [sta::instance_power $cell $scene] 2]
  }
  puts $report [format "%s\t%s\t%s\t%.6e" [get_full_name $cell] [get_property $cell ref_name] $library $watts]
  incr count
}
puts $report "\[end\]"
puts $report "instances\t$count"
close $report
file rename -force $report_file.part $report_file
