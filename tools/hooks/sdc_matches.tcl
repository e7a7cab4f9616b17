# laypnr only warns where a constraint names nothing, and the flow's write_sdc drops
# such lines, so the original SDC is read again in a child run and its warnings counted.
set script [file join $::env(OBJECTS_DIR) sdc_matches.tcl]
set log [file join $::env(REPORTS_DIR) sdc_matches.log]
set file [open $script w]
puts $file "source $::env(SCRIPTS_DIR)/load.tcl"
puts $file "load_design 1_synth.odb 1_2_yosys.sdc"
puts $file "puts sdc_read_done"
close $file
catch { exec $::env(OPENROAD_EXE) -exit -no_splash $script >& $log }

set file [open $log]
set text [read $file]
close $file
if { ![string match *sdc_read_done* $text] } {
  utl::error FLW 738 "the constraints could not be read again; see $log"
}
set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|does nothing)} $text]
if { $unmatched > 0 } {
  puts [join [regexp -all -inline -line {^\[WARNING STA-\d+\] .*(?:not found|does nothing).*$} $text] "\n"]
  utl::error FLW 749 "$unmatched constraints match nothing; see $log"
}
