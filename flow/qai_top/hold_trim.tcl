# DESIGN
foreach lib $::env(QAI_TRIM_LIBS) {
  read_liberty $lib
}
foreach lef $::env(QAI_TRIM_LEFS) {
  read_lef $lef
}
read_def $::env(QAI_TRIM_DEF)
set block [ord::get_db_block]

# CHAINS TO REMOVE
# The list names the first cell of each chain. The rest of a chain is found by walking the
# hold cells that each one drives.
set roots {}
set list [open $::env(QAI_TRIM_ROOTS)]
while { [gets $list line] >= 0 } {
  if { [lindex $line 1] in $::env(QAI_TRIM_CLASSES) } {
    lappend roots [lindex $line 0]
  }
}
close $list
if { $roots eq {} } {
  utl::error FLW 801 "no hold chain of the classes $::env(QAI_TRIM_CLASSES) in $::env(QAI_TRIM_ROOTS)"
}

set names {}
set nets {}
set pending $roots
while { $pending ne {} } {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set inst [$block findInst $name]
  if { $inst eq "NULL" || ![string match hold* $name] } {
    utl::error FLW 802 "$name is no hold cell of the layout"
  }
  lappend names $name
  foreach pin {A Y} {
    lappend nets [[[$inst findITerm $pin] getNet] getName]
  }
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    set load [[$term getInst] getName]
    if { [string match hold* $load] && [$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "A" } {
      lappend pending $load
    }
  }
}
utl::info FLW 803 "[llength $roots] chains, [llength $names] hold cells to remove"

# REMOVE AND ROUTE
# remove_buffers with no name would take every buffer, the clock tree too, so the list is
# checked above. The nets that lost a cell are routed again.
global_route -start_incremental
remove_buffers {*}$names
foreach name [lsort -unique $nets] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -verbose 1

# FILL
filler_placement $::env(QAI_TRIM_FILL_CELLS)
check_placement -verbose
write_def $::env(QAI_TRIM_OUT)
