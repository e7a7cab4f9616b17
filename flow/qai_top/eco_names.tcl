source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# NAME CLASHES
# The trunk's buffers carry the names of the nets they drive. A Verilog reader keeps cells and
# wires in one name space, so each such instance gets a suffix. Nothing is moved or rerouted.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$block findNet $name] ne "NULL" } {
    $inst rename "${name}_buf"
    incr renamed
  }
}
puts "eco_names: $renamed instances renamed"

write_db $::env(RESULTS_DIR)/6_eco.odb
write_def $::env(RESULTS_DIR)/6_eco.def
write_verilog $::env(RESULTS_DIR)/6_eco.v
