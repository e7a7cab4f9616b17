# Returns {stretch port} pairs in file order; "@ NAME" starts a stretch of the edge.
proc read_pin_order { path } {
  set block [ord::get_db_block]
  set ports {}
  foreach bterm [$block getBTerms] {
    if { [[$bterm getNet] getSigType] ni {POWER GROUND} } {
      dict set ports [$bterm getName] 1
    }
  }

  set order {}
  set stretch edge
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set name [string trim $line]
    if { $name eq "" || [string index $name 0] eq "#" } {
      continue
    }
    if { [string index $name 0] eq "@" } {
      set stretch [string trim [string range $name 1 end]]
      continue
    }
    if { [dict exists $ports $name] } {
      lappend order [list $stretch $name]
      continue
    }
    set bits {}
    foreach port [dict keys $ports] {
      if { [regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]\$" $port -> index] } {
        lappend bits [list $index $port]
      }
    }
    if { $bits eq {} } {
      utl::error FLW 701 "$path names $name, which is no port of [$block getName]"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend order [list $stretch [lindex $bit 1]]
    }
  }
  close $file
  return $order
}

proc signal_ports { } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [[$bterm getNet] getSigType] ni {POWER GROUND} } {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Track centres along one stretch of a die edge that no supply wire of the layer
# crosses, with a clearance of two tracks on either side of each wire.
proc free_tracks { layer_name edge low high } {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if { $edge in {west east} } {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set pitch [expr { [lindex $tracks 1] - [lindex $tracks 0] }]

  set blocked {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box getTechLayer] ne $layer } {
          continue
        }
        switch $edge {
          west  { set touches [expr { [$box xMin] <= [$die xMin] }] }
          east  { set touches [expr { [$box xMax] >= [$die xMax] }] }
          south { set touches [expr { [$box yMin] <= [$die yMin] }] }
          north { set touches [expr { [$box yMax] >= [$die yMax] }] }
        }
        if { !$touches } {
          continue
        }
        if { $edge in {west east} } {
          lappend blocked [list [expr { [$box yMin] - 2 * $pitch }] [expr { [$box yMax] + 2 * $pitch }]]
        } else {
          lappend blocked [list [expr { [$box xMin] - 2 * $pitch }] [expr { [$box xMax] + 2 * $pitch }]]
        }
      }
    }
  }

  set free {}
  set low_dbu [expr { round($low * $dbu) }]
  set high_dbu [expr { round($high * $dbu) }]
  foreach track $tracks {
    if { $track < $low_dbu || $track > $high_dbu } {
      continue
    }
    set clear 1
    foreach range $blocked {
      if { $track >= [lindex $range 0] && $track <= [lindex $range 1] } {
        set clear 0
        break
      }
    }
    if { $clear } {
      lappend free $track
    }
  }
  return $free
}

# Spreads the pins evenly over the free tracks, first name first: north to south on
# the west and east edges, west to east on the north and south edges. Each pin is the
# layer's width across and long enough for its least area.
proc place_pins_in_order { names edge layer_name tracks } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [$layer getWidth]
  set length [expr { max(2 * $width, int(ceil(double([$layer getArea]) / $width / 10.0)) * 10) }]
  set count [llength $names]
  set available [llength $tracks]
  if { $count > $available } {
    utl::error FLW 703 "$count pins for $available free $layer_name tracks on the $edge edge"
  }
  if { $edge in {west east} } {
    set tracks [lreverse $tracks]
    set size [list [expr { $length / double($dbu) }] [expr { $width / double($dbu) }]]
  } else {
    set size [list [expr { $width / double($dbu) }] [expr { $length / double($dbu) }]]
  }
  set step [expr { double($available) / $count }]
  for { set i 0 } { $i < $count } { incr i } {
    set track [lindex $tracks [expr { int(($i + 0.5) * $step) }]]
    switch $edge {
      west  { set centre [list [expr { [$die xMin] + $length / 2 }] $track] }
      east  { set centre [list [expr { [$die xMax] - $length / 2 }] $track] }
      south { set centre [list $track [expr { [$die yMin] + $length / 2 }]] }
      north { set centre [list $track [expr { [$die yMax] - $length / 2 }]] }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer_name -pin_size $size \
      -location [lmap value $centre { expr { $value / double($dbu) } }]
  }
}
