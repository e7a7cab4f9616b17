set qai_mode func
set qai_scan_en_case 0
source [file join [file dirname [info script]] qai_slice.sdc]
source [file join [file dirname [info script]] qai_slice.scan.sdc]
