source $::env(SCRIPTS_DIR)/util.tcl

# One corner is loaded a session: with several, the fast view would take the slow
# corner's clock-to-output and hide hold misses at the top.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
set views $::env(QAI_VIEW_DIR)
set name $::env(DESIGN_NAME)
file mkdir $views

# CONSTRAINTS
# The view file has no port drivers, which the top would count a second time, and
# leaves scan_en free so that the view holds the arcs of both modes.
set ::clock_tree_built 1
source $::env(QAI_VIEW_SDC)
source $::env(LAYER_PARASITICS_FILE)

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${name}_$corner.spef
read_spef $views/${name}_$corner.spef
set_propagated_clock [all_clocks]

# TIMING VIEW
report_worst_slack -max
report_worst_slack -min
write_timing_model -scene $corner -library_name ${name}_$corner $views/${name}_$corner.lib

# ABSTRACT, NETLIST AND CONSTRAINTS
# These do not depend on the corner and are written once, in the slow session.
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/$name.v
  write_sdc $views/$name.sdc
}

# CLOCK INSERTION
# The top balances each slice clock pin against its own registers, so it needs the mean
# arrival at the port registers, not the latest register of the view's clock tree path.
# The table gives it by the slew at the clock pin, measured as the top's tree drives it.
set ::env(QAI_CLOCK_STAGE) views_$corner
source $::env(QAI_FLOW)/report_clock.tcl
set scene [[lindex [sta::scenes] 0] name]
set insertion [open $views/$::env(DESIGN_NAME)_$corner.clock w]
puts $insertion "# slew_ps port_registers mean_ps min_ps max_ps"
foreach slew {5 10 20 40 80} {
  set_input_transition $slew [get_ports clk]
  set values {}
  dict for {cell flag} $port_cells {
    set latency [rising_latency [get_pins "[string map {\\ {}} $cell]/CLK"] $scene]
    if { $latency ne "" } {
      lappend values $latency
    }
  }
  if { [llength $values] == 0 } {
    utl::error FLW 790 "no clock arrival at the port registers"
  }
  puts $insertion [format "%d %d %.2f %.2f %.2f" $slew [llength $values] [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
close $insertion
