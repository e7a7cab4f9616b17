# PLATFORM
set platform $::env(PLATFORM)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [list $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeregfile_128x64.lef {*}$::env(EXTRA_LEF)] {
  read_lef $lef
}
foreach vt {RVT LVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach lib [list $platform/lib/NLDM/fakeregfile_64x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib {*}$::env(EXTRA_LIB)] {
  read_liberty $lib
}

# DESIGN AND CONSTRAINTS
read_verilog $::env(NETLIST)
link_design $::env(TOP)
puts "SDC_CHECK reading $::env(SDC)"
read_sdc $::env(SDC)
puts "SDC_CHECK read done"

# CHECKS
puts "SDC_CHECK check_setup begin"
check_setup -verbose
puts "SDC_CHECK check_setup end"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_tns
report_wns
report_worst_slack -min
