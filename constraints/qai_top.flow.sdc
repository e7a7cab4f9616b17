set qai_mode func
set qai_scan_en_case free
source [file join [file dirname [info script]] qai_top.sdc]
source [file join [file dirname [info script]] qai_top.scan.sdc]

# SLICE SCAN CHAINS
# scan_en is free in the layout. In func the scan gates hold the paths of chains 0 to 31
# between the scan pins and the slices at 0, and in shift they have the 10000 ps period, so
# the layout repairs their hold alone.
set slice_scan_in {}
set slice_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend slice_scan_in "scan_in\[$chain\]"
  lappend slice_scan_out "scan_out\[$chain\]"
}
set_false_path -setup -from [get_ports $slice_scan_in]
set_false_path -setup -to [get_ports $slice_scan_out]
