# ARGUMENTS
set top [lindex $argv 0]
set out_dir [lindex $argv 1]
set settings [dict create THREADS 4 PARAMETERS {} EXTRA_RTL {} SLICE_LIB {} KEEP_UNITS 1]
foreach word [lrange $argv 2 end] {
  regexp {^([A-Z_]+)=(.*)$} $word -> name value
  dict set settings $name $value
}
file mkdir $out_dir
set_thread_count [dict get $settings THREADS]

# LIBRARIES
# RVT comes first, so that ties and the default buffer are RVT. Macros come last because
# their Liberty is in ns and the first file sets the units.
set lib_dir [dict get $settings PLATFORM]/lib/NLDM
set libraries {}
foreach vt {RVT LVT} {
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {INVBUF SIMPLE AO OA} {
    lappend libraries {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
lappend libraries $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib {*}[dict get $settings SLICE_LIB]

# Flops and clock gates stay RVT. DFFHQx4 has no scan twin, and SDF and ICG cells come
# only from scan insertion and the clock gate wrapper.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_* DFFLQ* DFFASRHQN* DHL* DLL*
              DFFHQN*_ASAP7_75t_L ICG*_ASAP7_75t_L}
read_liberty -dont_use $dont_use {*}$libraries

# SOURCES
set rtl_options [list -top $top]
foreach parameter [dict get $settings PARAMETERS] {
  lappend rtl_options -parameter $parameter
}
if {$top eq "qai_top"} {
  lappend rtl_options -blackbox qai_slice
}
read_rtl {*}$rtl_options {*}[dict get $settings RTL] {*}[dict get $settings EXTRA_RTL]

# REGISTERS AND HIERARCHY
# Registers keep their RTL names and polarity for the equivalence check and the scan swap.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# Kept units give the cell count by unit. The top's netlist for layout stays flat, because its
# crossing exceptions name registers by their flat names. Its count comes from a run of its own.
set units [dict create \
  qai_slice {qai_slice_queue qai_merge_window qai_sequencer qai_plane_store qai_pixel_pos
             qai_plane_eval qai_recip qai_w_store qai_persp_mul qai_deriv qai_out_stage} \
  qai_top {qai_reset_tree qai_steer qai_slot_tracker qai_plane_bcast qai_port_arb
           qai_port_fifo qai_tex_pass qai_ring_node qai_regs}]
if {[dict get $settings KEEP_UNITS]} {
  set_keep_hierarchy -ports [dict get $units $top]
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff -read_dir [file dirname [dict get $settings SDC]] [dict get $settings SDC]

# BUILD
synthesize -stages $out_dir/stages
report_results
report_wns
report_tns
report_checks -path_count 5 -format end
report_checks -path_count 1

# OUTPUT
write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/$top.registers
report_cell_usage
