source $::env(QAI_FLOW)/spares.tcl
if { [info exists ::env(QAI_SYNC_PAIRS)] } {
  source $::env(QAI_FLOW)/sync_pairs.tcl
}
source $::env(QAI_FLOW)/scan/stitch.tcl
set ::qai_grid_check_args -floorplanning
source $::env(QAI_FLOW)/checks.tcl
