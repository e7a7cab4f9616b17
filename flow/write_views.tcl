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
