set stage [expr { [info exists ::env(QAI_CLOCK_STAGE)] ? $::env(QAI_CLOCK_STAGE) : "4_cts" }]
set report [file join $::env(REPORTS_DIR) ${stage}_clock.rpt]
set out [open $report w]

# LATENCY
# A pin's latency is the middle of its early and late arrival of the rising edge.
proc rising_latency { pin scene } {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if { [regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  return ""
}

# PORT REGISTERS
# Registers reached from an input or reaching an output through logic alone. scan_en
# reaches every flop and clk is the clock, so neither marks a port register.
proc is_register { inst } {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc port_registers { } {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set pending {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getName] ni {clk scan_en} && [$bterm getIoType] in {INPUT OUTPUT} && [$bterm getSigType] eq "SIGNAL" } {
      lappend pending [list [$bterm getIoType] [$bterm getNet]]
    }
  }
  while { $pending ne {} } {
    lassign [lindex $pending end] direction net
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] || [dict exists $seen $direction,[$inst getName]] } {
        continue
      }
      if { ($direction eq "INPUT" && ![$iterm isInputSignal]) || ($direction eq "OUTPUT" && ![$iterm isOutputSignal]) } {
        continue
      }
      dict set seen $direction,[$inst getName] 1
      if { [is_register $inst] } {
        if { [[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "CLK" } {
          dict set found [$inst getName] 1
        }
        continue
      }
      if { [string match ICG* [[$inst getMaster] getName]] } {
        continue
      }
      foreach next [$inst getITerms] {
        set take [expr { $direction eq "INPUT" ? [$next isOutputSignal] : [$next isInputSignal] }]
        if { $take && [$next getNet] ne "NULL" && [[$next getNet] getSigType] eq "SIGNAL" } {
          lappend pending [list $direction [$next getNet]]
        }
      }
    }
  }
  return $found
}
set port_cells [port_registers]

# EVERY CORNER
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops [$inst getName]
  }
}

foreach scene [lmap scene [sta::scenes] { $scene name }] {
  set latencies {}
  foreach name $flops {
    set latency [rising_latency [get_pins "[string map {\\ {}} $name]/CLK"] $scene]
    if { $latency ne "" } {
      dict set latencies $name $latency
    }
  }
  set values [dict values $latencies]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  set worst_port ""
  set worst_gap 0.0
  set port_count 0
  dict for {name latency} $latencies {
    if { [dict exists $port_cells $name] } {
      incr port_count
      if { abs($latency - $mean) >= $worst_gap } {
        set worst_gap [expr { abs($latency - $mean) }]
        set worst_port $name
      }
    }
  }
  puts $out [format "%-6s flops %5d  mean %7.1f  min %7.1f  max %7.1f  skew %6.1f ps" $scene [llength $values] $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }]]
  puts $out [format "%-6s port registers %4d  farthest from the mean %5.1f ps (%s)" $scene $port_count $worst_gap $worst_port]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      foreach pin {rclk wclk} {
        set latency [rising_latency [get_pins "[$inst getName]/$pin"] $scene]
        if { $latency eq "" } {
          puts $out "$scene [$inst getName]/$pin has no clock"
          continue
        }
        puts $out [format "%-6s %s/%s %7.1f ps, %+6.1f from the mean" $scene [$inst getName] $pin $latency [expr { $latency - $mean }]]
      }
    }
  }
}
close $out
puts [exec cat $report]
report_clock_skew
