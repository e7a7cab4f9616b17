# CLOCK GROUPS
# The registers fall into groups: those of one tap's tree, those behind one clock gate,
# and those of one row of slices. A group is delayed by a buffer ahead of its tap
# driver, gate or row driver.
proc balance_group { net } {
  for { set depth 0 } { $depth < 40 } { incr depth } {
    if { [regexp {^clk_tap_[a-z]+[0-9]*_[0-9]+$} [$net getName]] } {
      return [list [$net getName] "[$net getName]/A" [$net getName]]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return {}
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set name [string map {\\ {}} [$inst getName]]
      return [list $name "$name/CLK" [$inst getName]]
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

proc balance_latency { pin scene } {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if { [regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  return ""
}

# A slice clocks its port registers later than its pin by the mean insertion that its views
# session measured at each corner, by the slew at the pin. The views' max_clock_tree_path
# is the latest register's late path and put the slices about 45 ps late at SS.
proc slice_insertion_table { path } {
  if { ![file readable $path] } {
    utl::error FLW 775 "$path is missing"
  }
  set file [open $path]
  set rows {}
  foreach line [split [read $file] "\n"] {
    if { [regexp {^\s*(#|$)} $line] } {
      continue
    }
    if { ![regexp {^(\d+) (\d+) ([-0-9.]+) } $line -> slew count mean] } {
      utl::error FLW 776 "$path: unparsed line: $line"
    }
    lappend rows [list $slew $mean]
  }
  close $file
  if { [llength $rows] < 2 } {
    utl::error FLW 782 "$path holds fewer than two rows"
  }
  return $rows
}

proc slice_insertion { table slew } {
  for { set i 1 } { $i < [llength $table] } { incr i } {
    lassign [lindex $table [expr { $i - 1 }]] low low_value
    lassign [lindex $table $i] high high_value
    if { $slew <= $high || $i == [llength $table] - 1 } {
      return [expr { $low_value + ($slew - $low) / double($high - $low) * ($high_value - $low_value) }]
    }
  }
}

proc group_mean { pins scene } {
  set table [slice_insertion_table $::env(QAI_SLICE_VIEWS)/qai_slice_$scene.clock]
  set values {}
  foreach pin $pins {
    set latency [balance_latency [get_pins $pin] $scene]
    if { [string match */clk $pin] } {
      set latency [expr { $latency + [slice_insertion $table [get_property [get_pins $pin] slew_max]] }]
    }
    lappend values $latency
  }
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

# Groups as {name {clock pins}} and where each is padded, as {name {pin instance}}.
proc clock_groups { } {
  set block [ord::get_db_block]
  set groups [dict create]
  set pad_pins [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set net [[$inst findITerm clk] getNet]
      dict set pad_pins [$net getName] [list "[$net getName]/A" [$net getName]]
      dict lappend groups [$net getName] "[$inst getName]/clk"
    }
  }
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      set group [balance_group [[$inst findITerm CLK] getNet]]
      if { $group ne {} } {
        lassign $group name pad_pin pad_inst
        dict set pad_pins $name [list $pad_pin $pad_inst]
        if { ![dict exists $groups $name] || [llength [dict get $groups $name]] < 32 } {
          dict lappend groups $name "[string map {\\ {}} [$inst getName]]/CLK"
        }
      }
    }
  }
  return [list $groups $pad_pins]
}

# A buffer ahead of the pin, placed at its instance.
proc pad_clock { pin inst_name name {cell ""} } {
  set block [ord::get_db_block]
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  lassign [[$block findInst $inst_name] getLocation] x y
  if { $cell eq "" } {
    set cell $::env(QAI_PAD_BUFFER)
  }
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [list [expr { $x / $dbu }] [expr { $y / $dbu }]] \
    -buffer_name $name -net_name ${name}_net
}

# Mean arrival at every register of clk on the top, as the port budgets take it.
proc register_mean { scene } {
  set values {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] && ![string match u_ring.* [$inst getName]] } {
      set latency [balance_latency [get_pins "[string map {\\ {}} [$inst getName]]/CLK"] $scene]
      if { $latency ne "" } {
        lappend values $latency
      }
    }
  }
  if { $values eq {} } {
    utl::error FLW 796 "no register of clk has a rising clock arrival"
  }
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}
