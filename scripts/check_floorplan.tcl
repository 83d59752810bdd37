# Slice floorplan and scan check

# Targets of the plan
set target_utilization 0.63
set target_chains 12
set target_chain_length 1500
set target_top_layer M6
set target_slvt_share 0.28

# The outline is sized for the synthesized cells with their scan flops and port buffers.
# Repair during placement may add up to six points, and any drop below one point means a stale outline.
set utilization_below 0.01
set utilization_above 0.06

source $::env(FLOW_SETTINGS)
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set misses 0
proc miss {text} {
  global misses
  puts "MISS: $text"
  incr misses
}
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Sort the instances
set macros {}
set cells {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend cells $inst
    if {[$inst findITerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }
}
puts "Instances: [llength $macros] SRAMs, [llength $cells] cells, [llength $flops] scan flops"

# Utilization: cell area over core area less SRAM area
puts "Checking utilization"
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
puts [format "  %.1f%% of %.0f um2 (core %.0f um2, SRAMs %.0f um2)" [expr {100 * $utilization}] [expr {$core_area - $macro_area}] $core_area $macro_area]
if {$floorplan(utilization) != $target_utilization} {
  miss "the flow sizes the outline for $floorplan(utilization), not $target_utilization"
}
# The placement stands below the target by the growth that routing brings
set placed_target [expr {$target_utilization / $floorplan(growth)}]
if {$utilization < $placed_target - $utilization_below || $utilization > $placed_target + $utilization_above} {
  miss [format "utilization %.1f%% lies outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * ($placed_target - $utilization_below)}] [expr {100 * ($placed_target + $utilization_above)}]]
}

# Keep-outs: no cell within the halo of an SRAM
puts "Checking keep-outs"
set halo [expr {round($floorplan(macro_halo) * $dbu)}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
      if {$intruders <= 5} {
        miss "[$inst getName] lies within $floorplan(macro_halo) um of [$macro getName]"
      }
    }
  }
}
puts "  $intruders cells within the halos"
if {$intruders > 5} {
  miss "$intruders cells lie within the SRAM halos in all"
}

# Pins: all on the west edge, headers south, rewrites north, the clock in the middle
puts "Checking pins"
set die [$block getDieArea]
set third [expr {[$die dy] / 3.0}]
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set shapes [$bterm getBPins]
  if {[llength $shapes] == 0} {
    miss "port $name has no pin"
    continue
  }
  set shape [lindex [[lindex $shapes 0] getBoxes] 0]
  set box [$shape getBox]
  set layer [[$shape getTechLayer] getName]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
  incr pin_count
  if {[$box xMin] != [$die xMin]} {
    miss "port $name is not on the west edge"
  }
  if {$layer ni $pins(layers)} {
    miss "port $name is on $layer"
  }
  set side middle
  foreach pattern $pins(south) {
    if {[string match $pattern $name]} {
      set side south
    }
  }
  foreach pattern $pins(north) {
    if {[string match $pattern $name]} {
      set side north
    }
  }
  set low [dict get {south 0 middle 1 north 2} $side]
  if {$y < $low * $third || $y > ($low + 1) * $third} {
    miss [format "port %s at %.2f um is outside the %s third" $name [microns $y] $side]
  }
  if {$name eq $pins(clock) && abs($y - [$die dy] / 2.0) > $dbu} {
    miss [format "clock port at %.2f um is not at the middle of the edge" [microns $y]]
  }
}
puts "  $pin_count ports"

# SRAM columns: SID ways south of the adjacency halves in B, route groups by three in C, D and E
puts "Checking SRAM columns"
set sids {}
set adjacency {}
set groups {}
foreach inst $macros {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq $floorplan(sid_master)} {
    lappend sids $inst
  } elseif {[string match $floorplan(adjacency_pattern) $name]} {
    lappend adjacency $inst
  } else {
    lappend groups $inst
  }
}
proc by_name {insts} {
  return [lmap entry [lsort -dictionary -index 0 [lmap inst $insts {list [$inst getName] $inst}]] {lindex $entry 1}]
}
set columns [list [concat [by_name $sids] [by_name $adjacency]]]
set groups [by_name $groups]
for {set first 0} {$first < [llength $groups]} {incr first $floorplan(groups_per_column)} {
  lappend columns [lrange $groups $first [expr {$first + $floorplan(groups_per_column) - 1}]]
}
if {[llength $sids] != 2 || [llength $adjacency] != 2} {
  miss "found [llength $sids] SID ways and [llength $adjacency] adjacency halves"
}
set orientations {R0 MY R0 MY}
set previous ""
for {set index 0} {$index < [llength $columns]} {incr index} {
  set column [lindex $columns $index]
  set label [string index BCDE $index]
  set x [[[lindex $column 0] getBBox] xMin]
  set y ""
  foreach inst $column {
    if {[$inst getOrient] ne [lindex $orientations $index]} {
      miss "[$inst getName] in column $label is [$inst getOrient], not [lindex $orientations $index]"
    }
    if {[[$inst getBBox] xMin] != $x} {
      miss "[$inst getName] is out of line in column $label"
    }
    if {$y ne "" && [[$inst getBBox] yMin] < $y} {
      miss "[$inst getName] is not north of the SRAM before it in column $label"
    }
    set y [[$inst getBBox] yMax]
  }
  if {$previous ne ""} {
    set gap [microns [expr {$x - $previous}]]
    if {$index % 2 == 1 && $gap != 0} {
      miss [format "column %s is %.2f um from the column before it, not back to back" $label $gap]
    }
    if {$index % 2 == 0 && $gap < $floorplan(channel_min)} {
      miss [format "the channel west of column %s is %.2f um wide" $label $gap]
    }
  }
  set previous [[[lindex $column 0] getBBox] xMax]
  puts [format "  column %s at x %.2f um: %d SRAMs, %s" $label [microns $x] [llength $column] [lindex $orientations $index]]
}

# Scan chains, traced from each scan input
puts "Checking scan chains"
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}
proc buffered {net} {
  set nets [list $net]
  set frontier [list $net]
  for {set depth 0} {$depth < 12} {incr depth} {
    set next {}
    foreach hop $frontier {
      foreach iterm [loads $hop] {
        set inst [$iterm getInst]
        if {[string match {*BUF*} [[$inst getMaster] getName]] || [string match {*INV*} [[$inst getMaster] getName]]} {
          foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
              lappend next [$term getNet]
            }
          }
        }
      }
    }
    lappend nets {*}$next
    set frontier $next
  }
  return $nets
}
set on_chain [dict create]
set chains 0
for {set index 0} {[$block findBTerm scan_in\[$index\]] ne "NULL"} {incr index} {
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  if {$net eq "NULL"} {
    miss "scan_in\[$index\] drives nothing"
    continue
  }
  foreach net [buffered $net] {
    if {[lsearch -exact [lmap iterm [loads $net] {[$iterm getMTerm] getName}] SI] >= 0} {
      break
    }
  }
  set length 0
  set last ""
  while {1} {
    set next ""
    foreach hop [buffered $net] {
      foreach iterm [loads $hop] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq "" || [dict exists $on_chain $next]} {
      break
    }
    dict set on_chain $next $index
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  set out [[$block findBTerm scan_out\[$index\]] getNet]
  if {$out eq "NULL" || $out ni [buffered $net]} {
    miss "chain $index does not reach scan_out\[$index\]"
  }
  if {$length > $target_chain_length} {
    miss "chain $index holds $length flops"
  }
  if {$last ne "" && [string match $scan(sync_first_stage) [$last getName]]} {
    miss "chain $index ends on the synchronizer stage [$last getName]"
  }
  puts "  chain $index: $length flops"
  incr chains
}
if {$chains != $target_chains} {
  miss "$chains chains, not $target_chains"
}
if {[dict size $on_chain] != [llength $flops]} {
  miss "[expr {[llength $flops] - [dict size $on_chain]}] of [llength $flops] scan flops are on no chain"
}

# Routing layers: nothing above the top layer
puts "Checking routing layers"
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
foreach range [list $place(signal_layers) $place(clock_layers)] {
  set upper [lindex [split $range -] end]
  if {[[$tech findLayer $upper] getRoutingLevel] > $top_level} {
    miss "the flow routes up to $upper"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        miss "[$net getName] has a supply wire on [$layer getName]"
        break
      }
    }
  }
}

# Threshold voltages: SLVT share of the cells
puts "Checking threshold voltages"
set slvt 0
foreach inst $cells {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {double($slvt) / [llength $cells]}]
puts [format "  SLVT %d of %d cells, %.1f%%" $slvt [llength $cells] [expr {100 * $share}]]
if {$share > $target_slvt_share} {
  miss [format "SLVT share %.1f%% is over %.0f%%" [expr {100 * $share}] [expr {100 * $target_slvt_share}]]
}

if {$misses} {
  puts "Floorplan check failed: $misses misses"
  exit 1
}
puts "Floorplan check passed"
