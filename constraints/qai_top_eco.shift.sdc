source [file join [file dirname [info script]] qai_top.shift.sdc]
source [file join [file dirname [info script]] qai_top_eco.ring.sdc]
