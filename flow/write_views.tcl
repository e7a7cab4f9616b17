source $::env(SCRIPTS_DIR)/util.tcl

# One corner is loaded a session: with several, the fast view would take the slow
# corner's clock-to-output and hide hold misses at the next level.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database [expr { [env_var_exists_and_non_empty QAI_VIEW_ODB] ? $::env(QAI_VIEW_ODB) : "6_final.odb" }]
read_db $::env(RESULTS_DIR)/$database
set corner $::env(CORNERS)
set views $::env(QAI_VIEW_DIR)
set name $::env(DESIGN_NAME)
file mkdir $views

# CONSTRAINTS
# The view file has no port drivers, which the next level would count a second time, and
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
# These do not depend on the corner and are written once, in the slow session. The top
# hands off the netlist of its naming ECO instead, so it sets QAI_VIEW_NETLIST to 0.
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  if { ![env_var_equals QAI_VIEW_NETLIST 0] } {
    write_verilog -remove_cells [find_physical_only_masters] $views/$name.v
  }
  write_sdc $views/$name.sdc
}

# CLOCK INSERTION
# The next level balances each clock pin of the block against its own registers, so it
# needs the mean arrival at the port registers, not the latest register of the view's clock
# tree path. The table gives it by the slew at the clock pin, measured as the next level's
# tree drives it. The clock report defines port_cells.
set ::env(QAI_CLOCK_STAGE) views_$corner
source [expr { [env_var_exists_and_non_empty QAI_VIEW_CLOCK_REPORT] ? $::env(QAI_VIEW_CLOCK_REPORT) : "$::env(QAI_FLOW)/report_clock.tcl" }]
set clocks [expr { [env_var_exists_and_non_empty QAI_VIEW_CLOCKS] ? $::env(QAI_VIEW_CLOCKS) : "clk" }]
set scene [[lindex [sta::scenes] 0] name]

# The clock reports use name as a loop variable. A block with one clock keeps the table
# without a clock column.
set insertion [open $views/$::env(DESIGN_NAME)_$corner.clock w]
if { [llength $clocks] == 1 } {
  puts $insertion "# slew_ps port_registers mean_ps min_ps max_ps"
} else {
  puts $insertion "# clock slew_ps port_registers mean_ps min_ps max_ps"
}
foreach clock $clocks {
  foreach slew {5 10 20 40 80} {
    set_input_transition $slew [get_ports $clock]
    set values {}
    dict for {cell flag} $port_cells {
      with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins "[string map {\\ {}} $cell]/CLK"]]
      if { [regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
        lappend values [expr { ($early + $late) / 2.0 }]
      }
    }
    if { [llength $values] == 0 } {
      utl::error FLW 790 "no arrival of $clock at the port registers"
    }
    set row [format "%d %d %.2f %.2f %.2f" $slew [llength $values] [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    puts $insertion [expr { [llength $clocks] == 1 ? $row : "$clock $row" }]
  }
}
close $insertion
