source $::env(QAI_FLOW)/qai_top/pins.tcl
source $::env(QAI_FLOW)/scan/swap.tcl
source $::env(QAI_FLOW)/qai_top/bands.tcl
