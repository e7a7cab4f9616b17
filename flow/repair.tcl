# HOLD DELAY CELLS
# The platform's don't-use list bars the kit's hold delay cells with every *xp* cell, so
# hold repair strung BUFx2 cells. Every timing repair of the flow now runs setup first
# without them, and then hold with them allowed, so that one delay cell stands where two
# or three buffers stood and setup repair never picks one.
if { [info commands stock_repair_timing_helper] eq "" } {
  rename repair_timing_helper stock_repair_timing_helper
  proc repair_timing_helper { args } {
    stock_repair_timing_helper -setup {*}$args
    # A level may leave hold to the repair on extracted routes (QAI_EARLY_HOLD = 0).
    if { [info exists ::env(QAI_EARLY_HOLD)] && !$::env(QAI_EARLY_HOLD) } {
      return
    }
    set hold_cells [get_lib_cells $::env(QAI_HOLD_CELLS)]
    unset_dont_use $hold_cells
    stock_repair_timing_helper -hold {*}$args
    set_dont_use $hold_cells
  }
}
