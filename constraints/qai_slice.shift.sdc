set qai_mode shift
set qai_scan_en_case 1
source [file join [file dirname [info script]] qai_slice.sdc]
source [file join [file dirname [info script]] qai_slice.scan.sdc]
