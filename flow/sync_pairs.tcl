# SYNCHRONIZER STAGES
# The second stage of each listed synchronizer is placed against its first stage, in the same row,
# so that the first stage settles into one short wire. Detailed placement then legalizes both. A
# pattern must match exactly one register.
set block [ord::get_db_block]

proc sync_stage { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [string map {\\ {}} [$inst getName]]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 790 "[llength $found] registers match synchronizer stage $pattern"
  }
  return [lindex $found 0]
}

foreach {first_pattern second_pattern} $::env(QAI_SYNC_PAIRS) {
  set first [sync_stage $first_pattern]
  set second [sync_stage $second_pattern]
  lassign [$first getLocation] x y
  $second setOrient [$first getOrient]
  $second setLocation [expr { $x + [[$first getMaster] getWidth] }] $y
  utl::info FLW 791 "[$second getName] placed against [$first getName]"
}
