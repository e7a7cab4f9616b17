source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(QAI_EXPORT_ODB) $::env(QAI_EXPORT_SDC)

set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set out [open $::env(QAI_EXPORT_REPORT) w]

proc um { value } {
  return [format %.3f [expr { $value / $::dbu }]]
}

proc box_um { box } {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# OUTLINE
puts $out "\[outline\]"
puts $out "design [$block getName]"
puts $out "stage $::env(QAI_EXPORT_ODB)"
puts $out "die [box_um [$block getDieArea]]"
puts $out "core [box_um [$block getCoreArea]]"

# AREA
set areas [dict create cell 0.0 tap 0.0 macro 0.0 scan_flop 0 flop 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    dict set areas macro [expr { [dict get $areas macro] + $area }]
  } elseif { [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER} || [string match TAPCELL* [$master getName]] } {
    dict set areas tap [expr { [dict get $areas tap] + $area }]
  } else {
    dict set areas cell [expr { [dict get $areas cell] + $area }]
    if { [string match SDFH* [$master getName]] } {
      dict incr areas scan_flop
    } elseif { [regexp {^(DFF|DHL|DLL)} [$master getName]] } {
      dict incr areas flop
    }
  }
}
puts $out "\[area\]"
dict for {name value} $areas {
  puts $out "$name $value"
}

# MACROS
puts $out "\[macros\]"
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    puts $out "[$inst getName] [[$inst getMaster] getName] [box_um [$inst getBBox]] [$inst getOrient] [$inst getPlacementStatus]"
  }
}

# BLOCKAGES
puts $out "\[blockages\]"
foreach blockage [$block getBlockages] {
  set kind [expr { [$blockage isSoft] ? "soft" : "hard" }]
  puts $out "$kind [box_um [$blockage getBBox]]"
}

# ROWS
# Row pieces give the halo that rows keep from each macro.
puts $out "\[rows\]"
foreach row [$block getRows] {
  puts $out "[box_um [$row getBBox]]"
}

# PINS
puts $out "\[pins\]"
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set side none
  set layer none
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { [$box xMin] <= [$die xMin] } { set side west }
      if { [$box xMax] >= [$die xMax] } { set side east }
      if { [$box yMin] <= [$die yMin] } { set side south }
      if { [$box yMax] >= [$die yMax] } { set side north }
    }
  }
  puts $out "[$bterm getName] $side $layer"
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through the SI pins and any buffers
# that repair put on the way, to the scan_out port it reaches.
proc next_in_chain { net } {
  set pending [list $net]
  while { $pending ne {} } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" } {
        return [list flop $inst]
      }
      if { [regexp {^(BUF|INV|HB)} $master_name] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list none {}]
}

puts $out "\[chains\]"
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] || [$bterm getNet] eq "NULL" } {
    continue
  }
  set length 0
  set net [$bterm getNet]
  set end none
  while { 1 } {
    lassign [next_in_chain $net] kind item
    if { $kind eq "flop" } {
      incr length
      set net [[$item findITerm QN] getNet]
      if { $length > 1000000 || $net eq "NULL" } {
        break
      }
    } else {
      if { $kind eq "port" } {
        set end $item
      }
      break
    }
  }
  puts $out "[$bterm getName] $end $length"
}

# SLICES
puts $out "\[slices\]"
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "qai_slice" } {
    puts $out "[$inst getName] [box_um [$inst getBBox]] [$inst getOrient]"
  }
}
puts $out "\[end\]"
close $out

if { [info exists ::env(QAI_EXPORT_DEF)] } {
  write_def $::env(QAI_EXPORT_DEF)
}

if { [info exists ::env(QAI_EXPORT_VERILOG)] } {
  write_verilog $::env(QAI_EXPORT_VERILOG)
}
