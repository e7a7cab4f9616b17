# SETTINGS
proc setting { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default eq "" } {
    error "flat_timing: $name is not set"
  }
  return $default
}

proc step { text } {
  puts "flat_timing: [clock format [clock seconds] -format %T] $text"
}

proc need_file { path } {
  if { ![file isfile $path] || [file size $path] == 0 } {
    error "flat_timing: missing or empty file $path"
  }
  return $path
}

set corner [setting TARGETS_CORNER]
set mode [setting TARGETS_MODE]
set check [dict get {SS max FF min} $corner]
set report_file [setting TARGETS_REPORT]
set max_unannotated [setting TARGETS_MAX_UNANNOTATED 10]
set slice_master [setting TARGETS_SLICE_MASTER qai_slice]

set report [open $report_file w]
fconfigure $report -buffering line
puts $report "flat timing [setting TARGETS_TOP qai_top] corner $corner mode $mode check $check"

# LIBERTY
step "liberty"
# RVT and LVT only, the groups that the platform loads at each corner.
set lib_dir [setting TARGETS_LIB_DIR]
puts $report "\[liberty\]"
foreach vt {RVT LVT} {
  foreach group {AO_*_nldm_211120.lib.gz INVBUF_*_nldm_220122.lib.gz OA_*_nldm_211120.lib.gz
                 SIMPLE_*_nldm_211120.lib.gz SEQ_*_nldm_220123.lib} {
    set name asap7sc7p5t_[string map [list * ${vt}_$corner] $group]
    read_liberty [need_file [file join $lib_dir $name]]
    puts $report $name
  }
}

# The register files have a typical view only, so they get 10% instead of 5%.
set regfile_libs [setting TARGETS_REGFILE_LIBS]
foreach lib $regfile_libs {
  read_liberty [need_file $lib]
  puts $report "[file tail $lib] typical"
}

# NETLISTS
step "netlists"
# The slice goes in as its netlist. Its own Liberty is never read, so a slice
# instance can only link to the module.
set top_netlist [need_file [setting TARGETS_TOP_NETLIST]]
set slice_netlist [need_file [setting TARGETS_SLICE_NETLIST]]
read_verilog $slice_netlist
read_verilog $top_netlist
link_design [setting TARGETS_TOP qai_top]
puts $report "\[netlists\]"
puts $report "top $top_netlist"
puts $report "slice $slice_netlist"

# LINK CHECK
step "link check"
# Taps, fillers and decaps have no timing view and stay black boxes.
set physical [setting TARGETS_PHYSICAL_CELLS "TAPCELL_* FILLER* DECAP*"]
set slices {}
set unlinked {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if { [get_property $cell ref_name] eq $slice_master } {
    if { ![get_property $cell is_hierarchical] } {
      lappend unlinked $name
    }
    lappend slices $name
  } elseif { ![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "" } {
    set master [get_property $cell ref_name]
    set known 0
    foreach pattern $physical {
      set known [expr { $known || [string match $pattern $master] }]
    }
    if { !$known } {
      lappend unlinked "$name ($master)"
    }
  }
}
set slices [lsort -dictionary $slices]
set slice_count [setting TARGETS_SLICE_COUNT 8]
puts $report "slice instances [llength $slices]: $slices"
puts $report "unlinked instances [llength $unlinked]"
if { $unlinked ne {} } {
  error "flat_timing: unlinked instances: [lrange $unlinked 0 9]"
}
if { [llength $slices] != $slice_count } {
  error "flat_timing: [llength $slices] instances of $slice_master, expected $slice_count"
}

# PARASITICS
step "parasitics"
# Each level's SPEF ends at the slice pins, and the timer joins no networks across a
# hierarchy, so the session reads one file in which the runner has already joined them.
# The constraints set port loads, and a load set after the parasitics is timed wrongly
# until they are read again, so the file is read once more after the SDC.
puts $report "\[parasitics\]"
set spef [need_file [setting TARGETS_SPEF]]
read_spef $spef
puts $report "top [setting TARGETS_TOP_SPEF]"
puts $report "slice [setting TARGETS_SLICE_SPEF]"
puts $report "nets joined across slice edges [setting TARGETS_JOINED_NETS]"

# CONSTRAINTS
step "constraints"
set ::clock_tree_built 1
set sdc_dir [setting TARGETS_SDC_DIR]
set top [setting TARGETS_TOP qai_top]
if { $mode eq "shift" } {
  # A clock gate whose SE is held at 1 passes no rising edge in this timer, so the shift
  # session leaves scan_en free, as the layout does. Every register is then clocked, and
  # the shift paths are timed with the capture paths. scan_en itself is 1 for the whole of
  # shift mode, which the sign-off's shift mode states by case analysis, so no path starts
  # at it here. Its changes between shift and capture are bounded by the shift period in
  # the layout's constraints and are not timed here.
  set qai_mode shift
  set qai_scan_en_case free
  set sdc_file "[need_file [file join $sdc_dir $top.sdc]] [need_file [file join $sdc_dir $top.scan.sdc]] (scan_en free)"
  source [file join $sdc_dir $top.sdc]
  source [file join $sdc_dir $top.scan.sdc]
  set_false_path -from [get_ports scan_en]
} else {
  set sdc_file [need_file [file join $sdc_dir $top.$mode.sdc]]
  read_sdc $sdc_file
}
# Constraints of a changed top that add to its level's (the spare flip-flops of the ring domain)
foreach extra [expr { [info exists ::env(TARGETS_SDC_EXTRA)] ? $::env(TARGETS_SDC_EXTRA) : "" }] {
  source [need_file $extra]
  append sdc_file " $extra"
}
set_propagated_clock [all_clocks]
read_spef $spef
puts $report "\[constraints\]"
puts $report "sdc $sdc_file"
puts $report "clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"

foreach lib_cell [get_lib_cells */fakeregfile_*] {
  set_timing_derate -early 0.90 -cell_delay $lib_cell
  set_timing_derate -late 1.10 -cell_delay $lib_cell
}

# ANNOTATION
step "annotation"
with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
     || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count] } {
  error "flat_timing: no annotation summary"
}
set listed {}
set partial {}
set kind ""
foreach line [split $annotation "\n"] {
  if { [regexp {^Found \d+ (partially )?unannotated} $line -> word] } {
    set kind [expr { $word eq "" ? "whole" : "partial" }]
  } elseif { [regexp {^ (\S+)$} $line -> pin] } {
    if { $kind eq "whole" } {
      lappend listed $pin
    } else {
      lappend partial $pin
    }
  }
}
if { [llength $listed] != $unannotated_count || [llength $partial] != $partial_count } {
  error "flat_timing: annotation list does not match its counts"
}

# A driver whose fanout ends on its own cell has no wire to extract and starts no timed
# path (dangling buffers, unused adder carries, spare register-file bits), so it is not counted.
# An input port counts as its own cell.
proc has_load { name } {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_ports $name]
    set own $name
  } else {
    set own [get_full_name [get_cells -of_objects $pin]]/
  }
  foreach other [get_fanout -from $pin -flat -pin_levels 1] {
    set other_name [get_full_name $other]
    if { $other_name ne $name && [string first $own $other_name] != 0 } {
      return 1
    }
  }
  return 0
}

set unannotated {}
set unloaded {}
foreach pin $listed {
  if { [has_load $pin] } {
    lappend unannotated $pin
  } else {
    lappend unloaded $pin
  }
}
puts $report "\[annotation\]"
puts $report "unannotated drivers [llength $unannotated]"
puts $report "partially unannotated drivers [llength $partial]"
puts $report "unannotated drivers without a load [llength $unloaded]"
puts $report "limit $max_unannotated"
foreach pin $unannotated {
  puts $report "  unannotated $pin"
}
foreach pin $partial {
  puts $report "  partial $pin"
}
foreach pin $unloaded {
  puts $report "  no load $pin"
}

# WORST PATHS
step "paths"
set path_count [setting TARGETS_PATH_COUNT 10]
puts $report "\[paths\]"
foreach path_end [find_timing_paths -path_delay $check -group_path_count $path_count -sort_by_slack] {
  puts $report [format "%10.1f  %s  %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# SUMMARY
with_output_to_variable worst [list report_worst_slack -$check -digits 1]
with_output_to_variable total [list report_tns -$check -digits 1]
puts $report "\[summary\]"
puts $report "wns [lindex $worst end]"
puts $report "tns [lindex $total end]"

# HOLD CHAINS
# A study of the hold repair names the first cell of each hold chain, and gets the worst
# early slack of the paths through it. A chain that no timed path crosses is written as
# untimed.
set hold_roots [expr { [info exists ::env(TARGETS_HOLD_ROOTS)] ? $::env(TARGETS_HOLD_ROOTS) : "" }]
if { $hold_roots ne "" } {
  step "hold chains"
  set roots [open [need_file $hold_roots]]
  set slacks [open [setting TARGETS_HOLD_SLACK] w]
  while { [gets $roots line] >= 0 } {
    set name [lindex $line 0]
    set pin [get_pins -quiet $name/Y]
    if { $pin eq "" } {
      error "flat_timing: hold cell $name has no pin Y in the netlist"
    }
    set ends [find_timing_paths -path_delay min -through $pin -group_path_count 1]
    if { $ends eq {} } {
      puts $slacks "$name untimed"
    } else {
      puts $slacks [format "%s %.1f" $name [get_property [lindex $ends 0] slack]]
    }
  }
  close $roots
  close $slacks
}

# CLOCK ARRIVAL AT PORT REGISTERS
step "clock arrival"
# Middle of the early and late rising arrival at a register's clock pin.
proc arrival { pin } {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if { [regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  return ""
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

# A clock gate whose enable or SE is held at 1 passes no rising edge in this timer, so
# in shift mode the registers behind the gates are left untimed. Every flop of the
# design is rising-edge, so a register without a rising arrival fails the session.
set top_arrivals {}
set top_registers 0
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  if { ![string match u_slice* [get_full_name $pin]] } {
    incr top_registers
    set value [arrival $pin]
    if { $value ne "" } {
      lappend top_arrivals $value
    }
  }
}
set unclocked [expr { $top_registers - [llength $top_arrivals] }]
if { $top_arrivals eq {} } {
  error "flat_timing: no clock arrival at the top's registers"
}
set top_mean [mean $top_arrivals]
puts $report "\[clock\]"
puts $report [format "top registers %d mean %.1f" [llength $top_arrivals] $top_mean]
puts $report "top registers without a rising clock arrival $unclocked"

# Port registers of a slice: those that its data pins reach through logic alone.
# Clock gates end such paths too, at their enable, but are no registers.
proc is_flop { cell } {
  return [regexp {^(DFF|SDF)} [get_property $cell ref_name]]
}

foreach instance $slices {
  set pin_arrival ""
  foreach pin [get_pins -quiet -of_objects [get_nets $instance/clk]] {
    if { [string match $instance/*/* [get_full_name $pin]] && [get_property $pin direction] eq "input" } {
      set pin_arrival [arrival $pin]
      break
    }
  }
  set inner {}
  foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
    if { [string match $instance/* [get_full_name $pin]] } {
      set value [arrival $pin]
      if { $value ne "" } {
        lappend inner $value
      }
    }
  }
  if { $pin_arrival eq "" || $inner eq {} } {
    error "flat_timing: no clock arrival at $instance"
  }
  puts $report [format "%s clock pin %.1f registers %d min %.1f max %.1f mean %.1f insertion %.1f" $instance $pin_arrival \
    [llength $inner] [tcl::mathfunc::min {*}$inner] [tcl::mathfunc::max {*}$inner] [mean $inner] [expr { [mean $inner] - $pin_arrival }]]

  set inputs {}
  foreach pin [get_pins $instance/* -filter "direction == input"] {
    if { ![regexp {/(clk|scan_en)$} [get_full_name $pin]] } {
      lappend inputs $pin
    }
  }
  set outputs [get_pins $instance/* -filter "direction == output"]
  set clock_pins {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if { [string match $instance/* [get_full_name $cell]] && [is_flop $cell] } {
      dict set clock_pins [get_full_name $cell]/CLK 1
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    set name [get_full_name $pin]
    if { [string match $instance/*/CLK $name] && [is_flop [get_cells -of_objects $pin]] } {
      dict set clock_pins $name 1
    }
  }
  set values {}
  foreach name [dict keys $clock_pins] {
    set value [arrival [get_pins $name]]
    if { $value ne "" } {
      lappend values $value
    }
  }
  if { $values eq {} } {
    error "flat_timing: no port registers found in $instance"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $report [format "%s port registers %d min %.1f max %.1f mean %.1f farthest from the top mean %.1f" \
    $instance [llength $values] $low $high [mean $values] \
    [tcl::mathfunc::max [expr { abs($low - $top_mean) }] [expr { abs($high - $top_mean) }]]]
}

# VERDICT
set problems {}
if { $unclocked > 0 } {
  lappend problems "$unclocked top registers without a rising clock arrival"
}
set incomplete [expr { [llength $unannotated] + [llength $partial] }]
if { $incomplete > $max_unannotated } {
  lappend problems "$incomplete unannotated drivers, at most $max_unannotated"
}
puts $report "\[end\]"
foreach problem $problems {
  puts $report "problem $problem"
}
close $report
if { $problems ne {} } {
  error "flat_timing: [join $problems {, }]"
}
