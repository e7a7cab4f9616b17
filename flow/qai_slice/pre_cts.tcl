# REGISTER FILE CLOCKS
# The tree builder gives macros a tree of their own, clocked far ahead of the flops,
# which costs hundreds of hold buffers. Their clock pins leave the clock net here, and
# post_cts.tcl hangs them on the register tree through buffers of their own.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::qai_macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if { [[[$iterm getInst] getMaster] isBlock] } {
    lappend ::qai_macro_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
utl::info FLW 760 "[llength $::qai_macro_clock_pins] register-file clock pins taken off the tree"
