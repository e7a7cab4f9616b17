set block [ord::get_db_block]
set core [$block getCoreArea]

# BAND AND COLUMN EDGES
set boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "qai_slice" } {
    lappend boxes [$inst getBBox]
  }
}
set north_edge [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
set south_edge [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
set spine_west [tcl::mathfunc::min {*}[lmap box $boxes { $box xMax }]]
set spine_east [tcl::mathfunc::max {*}[lmap box $boxes { $box xMin }]]

# UNIT REGIONS
# The bands are cut under the pins that their units serve, and the units get regions
# there by instance name. A pattern that matches no instance stops the flow, since the
# unit would be placed anywhere. The spine gets no region: the global placer then has
# no rows left for the other top logic and stops, and the arbiters and broadcast
# registers reach the spine by their wiring anyway. The regions are made after the scan
# swap, which replaces every flop. Cells that repair adds join no region and may not
# enter one, so a strip along the die edge stays free for the port buffers.
proc unit_region { name box patterns } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType SUGGESTED
  odb::dbBox_create $region {*}$box
  set members 0
  foreach pattern $patterns {
    set matched 0
    foreach inst [$block getInsts] {
      if { [string match $pattern [string map {\\ {}} [$inst getName]]] } {
        $region addInst $inst
        incr matched
      }
    }
    if { $matched == 0 } {
      utl::error FLW 752 "$name: no instance matches $pattern"
    }
    incr members $matched
  }
  utl::info FLW 753 "$name holds $members instances"
}

# LOGIC BETWEEN MEMBERS
# Synthesis names the logic gates of the top after no unit, so only the registers match
# the patterns. A gate joins a region when every register, gate or macro it touches
# that has a region has that one, and no register it touches is left without one. Three
# rounds reach the gates between a unit's registers; supply, clock and wide nets are
# skipped.
proc is_register { inst } {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc grow_regions { rounds } {
  set block [ord::get_db_block]
  for { set round 0 } { $round < $rounds } { incr round } {
    set joined 0
    foreach inst [$block getInsts] {
      if { [$inst getRegion] ne "NULL" || [$inst isFixed] || [is_register $inst] || [[$inst getMaster] isBlock] } {
        continue
      }
      set found {}
      set open_register 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32 } {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if { $neighbour eq $inst } {
            continue
          }
          set region [$neighbour getRegion]
          if { $region ne "NULL" } {
            dict set found [$region getName] $region
          } elseif { [is_register $neighbour] } {
            set open_register 1
          }
        }
      }
      if { [dict size $found] == 1 && !$open_register } {
        [lindex [dict values $found] 0] addInst $inst
        incr joined
      }
    }
    utl::info FLW 755 "round $round: $joined gates joined a region"
  }
}

set west [$core xMin]
set east [$core xMax]
set strip [expr { round(4.32 * [$block getDbUnitsPerMicron]) }]
set top [expr { [$core yMax] - $strip }]
set bottom [expr { [$core yMin] + $strip }]
set reach [expr { round($::env(QAI_INNER_STRETCH) * [$block getDbUnitsPerMicron]) }]
unit_region north_west [list $west $north_edge [expr { $spine_west - $reach }] $top] $::env(QAI_NORTH_WEST_UNITS)

# TEXTURE STAGES
# The texture bus runs straight down the spine from its pins in the north edge to those in
# the south edge. Its two register stages stand where they cut that run into three
# segments of about equal length, each within the reach of one driver, instead of at the
# two ends, where the middle segment took about four repeaters a bit.
set die [$block getDieArea]
set half_height [expr { round($::env(QAI_TEXTURE_REGION_HEIGHT) * [$block getDbUnitsPerMicron] / 2) }]
foreach {name at units} [list texture_first $::env(QAI_TEXTURE_FIRST_AT) $::env(QAI_TEXTURE_FIRST_UNITS) \
                             texture_second $::env(QAI_TEXTURE_SECOND_AT) $::env(QAI_TEXTURE_SECOND_UNITS)] {
  set middle [expr { round([$die yMin] + $at * ([$die yMax] - [$die yMin])) }]
  unit_region $name [list $spine_west [expr { $middle - $half_height }] $spine_east [expr { $middle + $half_height }]] $units
}
# SPINE COPY REGISTERS
# The applied ddy convention is copied down the spine from the steering to the port FIFOs, and
# the ports' busy flag up it, through three registers each, so that neither crosses the die in
# one cycle. Left to the placer, the three ddy stages stood together halfway down the spine with
# a 240 um run on each side, so each pair of stages gets a strip of the spine: two at the given
# heights and the last in the south band between the FIFOs.
set strip_index 0
foreach {patterns at} $::env(QAI_SPINE_COPY_STAGES) {
  if { $at eq "south" } {
    set box [list $spine_west $bottom $spine_east $south_edge]
  } else {
    set middle [expr { round([$die yMin] + $at * ([$die yMax] - [$die yMin])) }]
    set box [list $spine_west [expr { $middle - $half_height }] $spine_east [expr { $middle + $half_height }]]
  }
  unit_region spine_copy_$strip_index $box $patterns
  incr strip_index
}
unit_region north_centre [list [expr { $spine_west - $reach }] $north_edge [expr { $spine_east + $reach }] $top] \
  $::env(QAI_NORTH_CENTRE_UNITS)
unit_region south_west [list $west $bottom $spine_west $south_edge] $::env(QAI_SOUTH_WEST_UNITS)
unit_region south_east [list $spine_east $bottom $east $south_edge] $::env(QAI_SOUTH_EAST_UNITS)
grow_regions 3
