set block [ord::get_db_block]

source $::env(QAI_FLOW)/scan/reorder.tcl

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
foreach sdc $::env(QAI_LAYOUT_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE ON GLOBAL ROUTES
# The long branches to the bands come out later on their global routes than on
# placement estimates (about 40 ps at SS), so the groups are balanced on a first
# global route. The routing stage routes again from scratch.
source $::env(QAI_FLOW)/qai_top/routing.tcl
global_route
estimate_parasitics -global_routing
source $::env(QAI_FLOW)/qai_top/balance.tcl

# TRUNK
# Repair would size or move the trunk's buffers and undo the balance of the branches.
foreach inst [$block getInsts] {
  if { [lsearch -exact $::qai_trunk_cells [$inst getName]] >= 0 || [string match clk_pad_* [$inst getName]] } {
    set_dont_touch [get_cells [$inst getName]]
  }
}

set ::env(QAI_CLOCK_STAGE) 4_cts_tree
source $::env(QAI_FLOW)/qai_top/report_clock.tcl
report_worst_slack -max
report_worst_slack -min

# REPAIR
# The router's own repair settings stand in a hook of their own.
source $::env(QAI_REPAIR_HOOK)

# Each of the 700 or so input ports needs about 80 ps of hold delay at SS, because the
# early and late derates of the long tree differ by about 55 ps. The default cap of
# 20% more buffers stopped hold repair short of that.
source $::env(QAI_FLOW)/repair.tcl
repair_timing_helper -max_buffer_percent 40

# PORT BUFFERS
# Setup repair after global routing once removed the buffer of an input port with the hold
# buffer ahead of it, so the first cell behind each port and the driver of each output are kept.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if { $net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { ![[[$iterm getInst] getMaster] isBlock] } {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
}

detailed_placement
check_placement -verbose
global_route
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

set ::env(QAI_CLOCK_STAGE) 4_cts
source $::env(QAI_FLOW)/qai_top/report_clock.tcl
