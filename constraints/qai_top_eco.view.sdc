source [file join [file dirname [info script]] qai_top.view.sdc]
source [file join [file dirname [info script]] qai_top_eco.ring.sdc]
