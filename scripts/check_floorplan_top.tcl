# Top floorplan and scan check

# Targets of the plan
set target_aspect 1.2
set target_aspect_tolerance 0.05
set target_slices 4
set target_channel_max 12.0
set target_top_layer M7
set target_slice_layers {M1 M2 M3 M4 M5 M6}
set target_orient {west MY east R0}
set target_south {hdr pass_in}
set target_north {rw pass_out}
set target_edge_layers {M3 M5 M7}
set target_west_layers {M2 M4 M6}
set target_first_chain 48
set target_chains 12
set target_fabric_chain 59
set target_chain_length 1500

source [file join [file dirname [info script]] .. flow top settings.tcl]
source [file join [file dirname [info script]] .. flow read_kit.tcl]
read_lef $::env(FLOW_SLICE_LEF)
read_liberty $::env(FLOW_SLICE_LIB)
read_def $::env(FLOW_DEF)
read_sdc $::env(FLOW_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set misses [dict create]

# Count a miss under its rule, and print the first few of each rule
proc miss {rule text} {
  dict incr ::misses $rule
  if {[dict get $::misses $rule] <= 8} {
    puts "MISS ($rule): $text"
  }
}

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Outline
set die [$block getDieArea]
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
set top [$die yMax]
set aspect [expr {double($die_height) / $die_width}]
puts "Checking the outline: [microns $die_width] x [microns $die_height] um, aspect [format %.3f $aspect]"
if {abs($aspect - $target_aspect) > $target_aspect_tolerance} {
  miss outline "die aspect [format %.3f $aspect] is not within $target_aspect_tolerance of $target_aspect"
}

# Slices: place, orientation, pins toward the spine, channels
puts "Checking the slices"
set slices [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $floorplan(slice_master) ? $inst : [continue]}}]
if {[llength $slices] != $target_slices || [dict size $floorplan(slices)] != $target_slices} {
  miss slices "[llength $slices] slices, [dict size $floorplan(slices)] placed by the flow, where $target_slices are planned"
}
set slice_width [[$db findMaster $floorplan(slice_master)] getWidth]
set spine_left [expr {[$die xMin] + $slice_width}]
set spine_right [expr {[$die xMax] - $slice_width}]
foreach {name where} $floorplan(slices) {
  lassign $where side row
  set orient [dict get $target_orient $side]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    miss slices "no slice $name"
    continue
  }
  set box [$inst getBBox]
  set slice($side,$row) $box
  if {[$inst getOrient] ne $orient} {
    miss slices "$name is [$inst getOrient], not $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss slices "$name is not fixed"
  }
  if {($side eq "west" && [$box xMin] != [$die xMin]) || ($side eq "east" && [$box xMax] != [$die xMax])} {
    miss slices "$name does not stand on the $side edge"
  }
  if {($row eq "south" && [$box yMin] != [$die yMin]) || ($row eq "north" && [$box yMax] != $top)} {
    miss slices "$name does not stand on the $row edge"
  }
  set inner [expr {$side eq "west" ? $spine_left : $spine_right}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMax] < $inner - $dbu || [$pin xMin] > $inner + $dbu} {
      miss slices "$name/[[$iterm getMTerm] getName] does not face the spine"
      break
    }
  }
}
foreach side {west east} {
  if {![info exists slice($side,south)] || ![info exists slice($side,north)]} {
    continue
  }
  set gap [expr {[$slice($side,north) yMin] - [$slice($side,south) yMax]}]
  puts "  $side channel [microns $gap] um"
  if {$gap <= 0 || $gap > $target_channel_max * $dbu + 1} {
    miss slices "the $side channel is [microns $gap] um, not above 0 and at most $target_channel_max um"
  }
}
set channel_bottom [$slice(west,south) yMax]
set channel_top [$slice(west,north) yMin]

# Routing layers: nothing above M7 for signals, and only M7 over a slice
puts "Checking the routing layers"
set top_signal [lindex [split $route(signal_layers) -] 1]
set top_clock [lindex [split $route(clock_layers) -] 1]
if {$top_signal ne $target_top_layer || $top_clock ne $target_top_layer} {
  miss layers "the flow routes signals to $top_signal and clocks to $top_clock, not to $target_top_layer"
}
foreach {name where} $floorplan(slices) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set strip [expr {int($route(pin_strip) * $dbu)}]
  foreach layer $target_slice_layers {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set area [$obstruction getBBox]
      if {[[$area getTechLayer] getName] ne $layer} {
        continue
      }
      if {[$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax] &&
          [$area xMin] <= [$box xMin] + $strip && [$area xMax] >= [$box xMax] - $strip} {
        set covered 1
      }
    }
    if {!$covered} {
      miss layers "no routing blockage covers $name on $layer"
    }
  }
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $paths begin [$net getWire]
  set layers {}
  while {[$paths getNextPath $path]} {
    lappend layers [[$path cget -layer] getName]
    while {[$paths getNextShape $shape]} {
      lappend layers [[$shape cget -layer] getName]
    }
  }
  foreach layer [lsort -unique $layers] {
    if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $target_top_layer] getRoutingLevel]} {
      miss layers "signal net [$net getName] runs on $layer"
    }
  }
}

# Pins: sides and layers
puts "Checking the pins"
proc edge_of {name} {
  foreach prefix $::target_south {
    if {[regexp "^${prefix}(\\d+_|\\\[|\$)" $name]} {
      return south
    }
  }
  foreach prefix $::target_north {
    if {[regexp "^${prefix}(\\d+_|\\\[|\$)" $name]} {
      return north
    }
  }
  return west
}
set counts [dict create south 0 north 0 west 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    miss pins "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [edge_of $name]
  switch $edge {
    south {set ok [expr {[$box yMin] == [$die yMin] && $x > $spine_left && $x < $spine_right && $layer in $target_edge_layers}]}
    north {set ok [expr {[$box yMax] == $top && $x > $spine_left && $x < $spine_right && $layer in $target_edge_layers}]}
    west {set ok [expr {[$box xMin] == [$die xMin] && $y > $channel_bottom && $y < $channel_top && $layer in $target_west_layers}]}
  }
  dict incr counts $edge
  if {!$ok} {
    miss pins "port $name at ([microns $x], [microns $y]) on $layer is not where the $edge edge's pins go"
  }
}
dict for {edge count} $counts {
  puts "  $count pins on the $edge edge"
}

# Port registers in the regions at their end of the spine
puts "Checking the port registers"
# Registers that a port's data reaches, or comes from, through logic
proc port_registers {bterm} {
  set port [get_ports [$bterm getName]]
  if {[$bterm getIoType] eq "INPUT"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  set registers {}
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }
  return $registers
}
foreach {edge region_name} {south south_ports north north_ports} {
  set region [$block findRegion $region_name]
  if {$region eq "NULL"} {
    miss registers "no region $region_name"
    continue
  }
  set area [lindex [$region getBoundaries] 0]
  set checked 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [edge_of [$bterm getName]] ne $edge} {
      continue
    }
    set registers [port_registers $bterm]
    if {![llength $registers]} {
      miss registers "port [$bterm getName] meets no register"
      continue
    }
    foreach register $registers {
      set spot [$register getBBox]
      if {[$spot yMin] < [$area yMin] || [$spot yMax] > [$area yMax] || [$spot xMin] < $spine_left || [$spot xMax] > $spine_right} {
        miss registers "register [$register getName] of port [$bterm getName] lies outside $region_name"
      }
    }
    incr checked
  }
  puts "  $checked $edge ports have their registers in $region_name, y [microns [$area yMin]] to [microns [$area yMax]] um"
}

# Scan chains: count, length, clock domain, and no end on a first stage
puts "Checking the scan chains"
set fabric [dict create]
foreach clock $scan(fabric_clocks) {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set fabric [sta::sta_to_db_inst $cell] 1
  }
}
proc data_source {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm]
      }
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[string match SDFH* [[$inst getMaster] getName]] || [llength $inputs] != 1} {
      return [list inst $inst]
    }
    set iterm [lindex $inputs 0]
  }
  return {}
}
# The next scan flop on a chain past buffers and inverters, or the chain's scan_out port
proc chain_next {net out_net} {
  set frontier [list $net]
  set seen [dict create]
  set ends 0
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      if {$net eq $out_net} {
        set ends 1
      }
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list [$iterm getInst]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
        set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        if {[$iterm isInputSignal] && [llength $inputs] == 1 && [llength $outputs] == 1} {
          lappend next [[lindex $outputs 0] getNet]
        }
      }
    }
    set frontier $next
  }
  return [expr {$ends ? "port" : ""}]
}
set flops [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set on_chain [dict create]
for {set chain $target_first_chain} {$chain < $target_first_chain + $target_chains} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    miss scan "chain $chain has no ports"
    continue
  }
  set out_net [$out_port getNet]
  set net [$in_port getNet]
  set members {}
  set reached 0
  while {1} {
    set next [chain_next $net $out_net]
    if {$next eq "port"} {
      set reached 1
      break
    }
    if {$next eq ""} {
      break
    }
    if {[dict exists $on_chain $next]} {
      miss scan "chain $chain meets [$next getName] a second time"
      break
    }
    dict set on_chain $next $chain
    lappend members $next
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {!$reached} {
    miss scan "chain $chain does not reach scan_out\[$chain\]"
  }
  set length [llength $members]
  set in_fabric [llength [lmap inst $members {expr {[dict exists $fabric $inst] ? $inst : [continue]}}]]
  puts "  chain $chain: $length flops, $in_fabric on the fabric clock"
  if {$length == 0 || $length > $target_chain_length} {
    miss scan "chain $chain holds $length flops, not 1 to $target_chain_length"
  }
  if {$chain == $target_fabric_chain && $in_fabric != $length} {
    miss scan "chain $chain holds [expr {$length - $in_fabric}] flops off the fabric clock"
  }
  if {$chain != $target_fabric_chain && $in_fabric} {
    miss scan "chain $chain holds $in_fabric flops of the fabric clock"
  }

  # A last flop whose data comes straight from an asynchronous port or the
  # other clock domain is a synchronizer's first stage.
  if {$length} {
    set last [lindex $members end]
    lassign [data_source [$last findITerm D]] kind source
    if {$kind eq "port" && [$source getName] in $scan(async_ports)} {
      miss scan "chain $chain ends on [$last getName], which samples [$source getName]"
    }
    if {$kind eq "inst" && [string match SDFH* [[$source getMaster] getName]] &&
        [dict exists $fabric $source] != [dict exists $fabric $last]} {
      miss scan "chain $chain ends on [$last getName], the first stage of a synchronizer"
    }
  }
}
set loose [expr {[llength $flops] - [dict size $on_chain]}]
if {$loose} {
  miss scan "$loose scan flops are on no chain"
}

if {[dict size $misses]} {
  dict for {rule count} $misses {
    puts "  $count misses of the $rule rules"
  }
  puts "Floorplan check failed"
  exit 1
}
puts "Floorplan check passed"
