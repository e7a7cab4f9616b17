source $::env(QAI_FLOW)/qai_top/clock_groups.tcl
set block [ord::get_db_block]

# CLOCK GROUPS ON EXTRACTED WIRES
# Every group comes out 30 to 50 ps faster at SS once extracted than on the global routes
# that the tree was balanced on, the outer slice rows and the long band branches most.
# The groups are measured again on the routed wires, round by round, and each one that
# is early against the latest gets one small buffer ahead of its driver, unless it is
# already the latest at FF. The tree step's buffers took 60 ps each here, which left
# groups up to 30 ps early. The extracted file is read for each corner, as the final
# report reads it.
define_process_corner -ext_model_index 0 X
set spef [file join $::env(RESULTS_DIR) 5_2_route_balance.spef]
set padded 0
set target ""
for { set round 0 } { $round < $::env(QAI_ROUTED_BALANCE_ROUNDS) } { incr round } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }

  lassign [clock_groups] groups pad_pins
  set means [dict create]
  foreach scene {slow fast} {
    dict for {name pins} $groups {
      dict set means $scene $name [group_mean $pins $scene]
    }
  }
  if { $target eq "" } {
    set target [tcl::mathfunc::max {*}[dict values [dict get $means slow]]]
    set fast_target [tcl::mathfunc::max {*}[dict values [dict get $means fast]]]
  }

  # The slices' port registers must stand within 30 ps of the mean of the top's own registers,
  # which the padded groups move later. A slice row is padded once it is more than
  # QAI_SLICE_ROW_TOLERANCE ps before that mean, even within the groups' tolerance.
  set top_mean [register_mean slow]
  set changed {}
  dict for {name mean} [dict get $means slow] {
    set fast_mean [dict get $means fast $name]
    set early [expr { $mean < $target - $::env(QAI_BALANCE_TOLERANCE) && $fast_mean < $fast_target }]
    if { [string match clk_slice_row* $name] && $mean < $top_mean - $::env(QAI_SLICE_ROW_TOLERANCE) } {
      set early 1
    }
    utl::info FLW 778 [format "round %d: group %s %.1f ps at SS, %.1f ps at FF%s" $round $name $mean $fast_mean \
      [expr { $early ? ", one buffer" : "" }]]
    if { !$early } {
      continue
    }
    # The trunk's drivers are kept from repair, and let go for the new buffer alone.
    lassign [dict get $pad_pins $name] pin inst_name
    set trunk [string match clk_* $inst_name]
    if { $trunk } {
      unset_dont_touch [get_cells $inst_name]
    }
    lappend changed [[[[$block findInst $inst_name] findITerm [lindex [split $pin /] end]] getNet] getName]
    pad_clock $pin $inst_name clk_eco_pad_$padded $::env(QAI_ROUTED_PAD_BUFFER)
    incr padded
    if { $trunk } {
      set_dont_touch [get_cells $inst_name]
    }
  }
  utl::info FLW 779 [format "round %d: %d buffers, to a target of %.1f ps at SS, registers' mean %.1f ps" $round \
    [llength $changed] $target $top_mean]
  if { $changed eq {} } {
    break
  }

  # ROUTE THE CHANGED NETS
  # Only the new buffers may move. A net that lost its load to a buffer keeps a wire to
  # the old pin, so its wiring is dropped and routed again.
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![string match clk_eco_pad_* [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name [lsort -unique $changed] {
    set net [$block findNet $name]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
}
foreach inst [$block getInsts] {
  if { [string match clk_eco_pad_* [$inst getName]] } {
    set_dont_touch [get_cells [$inst getName]]
  }
}
utl::info FLW 784 "$padded balance buffers on the routed tree"

# CONSTRAINTS ON THE ROUTED TREE
# The port budgets count from the register nearest the mean clock arrival. The tree stage chose
# it before the balance above, and one 20 ps early at SS gave every input path 26 ps more slack
# than sign-off found, so it is chosen again on the routed tree.
set ::clock_tree_built 1
foreach sdc $::env(QAI_LAYOUT_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]

# The router's timer read a hold buffer's long wire at 0.3267 ns of slew where sign-off read
# 0.328 ns, over Liberty's 0.32 ns, so the routed repair aims 6% inside that limit.
set_max_transition 300 [current_design]

# REPAIR ON EXTRACTED ROUTES
# A few long port paths (the scan inputs of the west column) are still late once
# extracted. The router's own repair step stands in a hook of its own.
source $::env(QAI_ROUTED_REPAIR_HOOK)
