source $::env(QAI_FLOW)/qai_slice/pins.tcl
source $::env(QAI_FLOW)/scan/swap.tcl
