set qai_port_drivers 0
source [file join [file dirname [info script]] qai_top.flow.sdc]
