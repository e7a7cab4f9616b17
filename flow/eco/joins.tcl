# TIMING OF THE BASE NETS THAT THE CHANGE MAY JOIN
# One corner a session, on the base top's netlist, the slice's timing view and sign-off's
# extraction, constrained as flow/eco/paths.tcl does. Each line gives a net's driver, its latest
# arrival (SS) or earliest (FF), its worst slack, the slew at the driver and the load it drives.
# The clock pins of the spare flip-flops follow, with their arrival.
proc need { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "joins: $name is not set"
  }
  return $::env($name)
}

set corner [need QAI_JOINS_CORNER]
set check [dict get {SS max FF min} $corner]
foreach lib [need QAI_JOINS_LIBS] {
  read_liberty $lib
}
read_verilog [need QAI_JOINS_NETLIST]
link_design qai_top
read_spef [need QAI_JOINS_SPEF]
set ::clock_tree_built 1
foreach sdc [need QAI_JOINS_SDC] {
  source $sdc
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

proc worst { values pick } {
  set kept {}
  foreach value $values {
    if { $value ne "" && abs($value) < 1e20 } {
      lappend kept $value
    }
  }
  if { $kept eq "" } {
    return none
  }
  return [format %.1f [tcl::mathfunc::$pick {*}$kept]]
}

set report [open [need QAI_JOINS_REPORT].part w]
puts $report "# net driver cell arrival_ps slack_ps slew_ps load_ff, corner $corner ($check)"
set count 0
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set net [lindex [get_nets -quiet -of_objects $pin] 0]
  if { $net eq "" || $net eq "NULL" } {
    continue
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if { $cell eq "qai_slice" } {
    continue
  }
  set arrival [worst [list [get_property $pin arrival_${check}_rise] [get_property $pin arrival_${check}_fall]] \
    [expr { $check eq "max" ? "max" : "min" }]]
  set slack [worst [list [get_property $pin slack_${check}]] min]
  set slew [worst [list [get_property $pin slew_${check}]] max]
  set load [format %.2f [expr { [$net capacitance [sta::cmd_scene] $check] * 1e15 }]]
  puts $report "[get_full_name $net] [get_full_name $pin] $cell $arrival $slack $slew $load"
  incr count
}
puts $report "# spare flip-flop clock pins: pin arrival_ps"
foreach pin [get_pins spare_*_ff*/CLK] {
  puts $report "[get_full_name $pin] [worst [list [get_property $pin arrival_${check}_rise]] max]"
}
close $report
if { $count == 0 } {
  error "joins: no net reported"
}
file rename -force [need QAI_JOINS_REPORT].part [need QAI_JOINS_REPORT]
puts "joins: $count nets"
