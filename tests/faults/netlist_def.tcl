foreach lef $::env(NETLIST_DEF_LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST_DEF_NETLIST)
link_design qai_top
write_def $::env(NETLIST_DEF_OUT)
