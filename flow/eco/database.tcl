# CHANGED TOP FROM ITS DEF
# The routed change exists only as a DEF. It is read on the platform's and the slice's LEFs
# and written as the database and netlists that the views, hand-off and checks take.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(QAI_ECO_DEF)

set block [ord::get_db_block]
if { [$block getName] ne $::env(DESIGN_NAME) } {
  utl::error FLW 820 "the DEF holds [$block getName], not $::env(DESIGN_NAME)"
}
write_db $::env(RESULTS_DIR)/6_change.odb
write_verilog $::env(RESULTS_DIR)/6_change.v

# Without fill, decap and taps, as 6_final.v of the base, for the counts of cells by Vt.
source $::env(SCRIPTS_DIR)/util.tcl
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_change_final.v
utl::info FLW 821 "[llength [$block getInsts]] instances and [llength [$block getNets]] nets written"
