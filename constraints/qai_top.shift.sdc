set qai_mode shift
set qai_scan_en_case 1
source [file join [file dirname [info script]] qai_top.sdc]
source [file join [file dirname [info script]] qai_top.scan.sdc]
