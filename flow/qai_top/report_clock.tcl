set stage [expr { [info exists ::env(QAI_CLOCK_STAGE)] ? $::env(QAI_CLOCK_STAGE) : "4_cts" }]
set report [file join $::env(REPORTS_DIR) ${stage}_clock.rpt]
set out [open $report w]

# A pin's latency is the middle of its early and late arrival of the rising edge.
proc top_latency { clock pin scene } {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if { [regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  return ""
}

# The tap that a clock net hangs from, found by walking up through the tree's buffers.
proc tap_of { net } {
  for { set depth 0 } { $depth < 40 } { incr depth } {
    if { [regexp {^clk_(tap_[a-z]+[0-9]*)_} [$net getName] -> tap] } {
      return $tap
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return other
    }
    set input [[$driver getInst] findITerm A]
    if { $input eq "NULL" } {
      set input [[$driver getInst] findITerm CLK]
    }
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return other
    }
    set net [$input getNet]
  }
  return other
}

# PORT REGISTERS
# Registers that a signal port reaches through logic alone, without the clock and
# scan enable ports.
proc top_port_registers { } {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set pending {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getName] ni {clk ring_clk scan_en} && [$bterm getIoType] in {INPUT OUTPUT} && [$bterm getSigType] eq "SIGNAL" } {
      lappend pending [list [$bterm getIoType] [$bterm getNet]]
    }
  }
  while { $pending ne {} } {
    lassign [lindex $pending end] direction net
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [[$inst getMaster] isBlock] || [string match ICG* $master] || [dict exists $seen $direction,[$inst getName]] } {
        continue
      }
      if { ($direction eq "INPUT" && ![$iterm isInputSignal]) || ($direction eq "OUTPUT" && ![$iterm isOutputSignal]) } {
        continue
      }
      dict set seen $direction,[$inst getName] 1
      if { [string match SDFH* $master] } {
        if { [[$iterm getMTerm] getName] ne "CLK" } {
          dict set found [$inst getName] 1
        }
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
set port_cells [top_port_registers]

# EVERY CLOCK AND CORNER
set block [ord::get_db_block]
foreach clock {clk ring_clk} {
  set flops {}
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
      lappend flops [list [$inst getName] [tap_of $net]]
    }
  }
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    set latencies {}
    set by_tap {}
    foreach pair $flops {
      lassign $pair name tap
      set latency [top_latency $clock [get_pins "[string map {\\ {}} $name]/CLK"] $scene]
      if { $latency ne "" } {
        dict set latencies $name $latency
        dict lappend by_tap $tap $latency
      }
    }
    if { [dict size $latencies] == 0 } {
      continue
    }
    set values [dict values $latencies]
    set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $out [format "%-5s %-8s flops %5d  mean %6.1f  min %6.1f  max %6.1f  skew %5.1f ps" $scene $clock \
      [llength $values] $mean $low $high [expr { $high - $low }]]
    set worst_port ""
    set worst_gap 0.0
    set port_count 0
    set port_values {}
    dict for {name latency} $latencies {
      if { [dict exists $port_cells $name] } {
        incr port_count
        lappend port_values $latency
        if { abs($latency - $mean) >= $worst_gap } {
          set worst_gap [expr { abs($latency - $mean) }]
          set worst_port $name
        }
      }
    }
    if { $port_count > 0 } {
      puts $out [format "%-5s %-8s port registers %4d  min %6.1f  max %6.1f  farthest from the mean %5.1f ps (%s)" \
        $scene $clock $port_count [tcl::mathfunc::min {*}$port_values] [tcl::mathfunc::max {*}$port_values] $worst_gap $worst_port]
    }
    if { $clock eq "clk" } {
      foreach tap [lsort [dict keys $by_tap]] {
        set tap_values [dict get $by_tap $tap]
        puts $out [format "%-5s %-8s %-14s %5d  mean %6.1f  min %6.1f  max %6.1f ps" $scene $clock $tap [llength $tap_values] \
          [expr { [tcl::mathop::+ {*}$tap_values] / [llength $tap_values] }] \
          [tcl::mathfunc::min {*}$tap_values] [tcl::mathfunc::max {*}$tap_values]]
      }
      foreach inst [$block getInsts] {
        if { [[$inst getMaster] isBlock] } {
          set latency [top_latency $clock [get_pins "[$inst getName]/clk"] $scene]
          puts $out [format "%-5s %-8s %s/clk %6.1f ps" $scene $clock [$inst getName] $latency]
        }
      }
    }
  }
}
close $out
puts [exec cat $report]
