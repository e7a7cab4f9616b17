# SLACK AT THE CHANGED ENDPOINTS
# One corner a session, on the level's netlist, the slice's timing view and sign-off's
# extraction. Sign-off's own slack check is the judge; this report only lists the changed ends. Each line of the report is an endpoint pin and its worst slack in ps, or "none"
# where no timed path ends (a spare flip-flop's D pin on its tie cell, in the base).
proc need { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "paths: $name is not set"
  }
  return $::env($name)
}

set corner [need QAI_PATHS_CORNER]
set check [dict get {SS max FF min} $corner]
foreach lib [need QAI_PATHS_LIBS] {
  read_liberty $lib
}
read_verilog [need QAI_PATHS_NETLIST]
link_design qai_top
read_spef [need QAI_PATHS_SPEF]
# The constraints take the port budgets from the mean clock arrival, which needs the built tree.
set ::clock_tree_built 1
foreach sdc [need QAI_PATHS_SDC] {
  source $sdc
}
set_propagated_clock [all_clocks]

# Ports as the specification drives and loads them (BUFx2, 4 fF), as sign-off times them.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

set report [open [need QAI_PATHS_REPORT].part w]
puts $report "# endpoint check slack_ps, corner $corner"
set stream [open [need QAI_PATHS_ENDPOINTS]]
foreach pin [split [string trim [read $stream]] "\n"] {
  set found [get_pins -quiet $pin]
  if { $found eq "" } {
    error "paths: no pin $pin"
  }
  set slack [get_property $found [expr { $check eq "max" ? "slack_max" : "slack_min" }]]
  if { $slack eq "" || abs($slack) > 1e20 } {
    set slack none
  } else {
    set slack [format %.1f $slack]
  }
  puts $report "$pin $check $slack"
}
close $stream
close $report
file rename -force [need QAI_PATHS_REPORT].part [need QAI_PATHS_REPORT]
