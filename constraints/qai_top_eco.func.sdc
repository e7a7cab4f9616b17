source [file join [file dirname [info script]] qai_top.func.sdc]
source [file join [file dirname [info script]] qai_top_eco.ring.sdc]
