source $::env(QAI_FLOW)/spares.tcl
source $::env(QAI_FLOW)/scan/stitch.tcl
set ::qai_grid_check_args -floorplanning
source $::env(QAI_FLOW)/checks.tcl
