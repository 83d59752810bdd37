# Scan chains by location

set db [ord::get_db]
set block [ord::get_db_block]

# Sort the spine's scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set fabric_names {}
foreach clock $scan(fabric_clocks) {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set fabric_names [[sta::sta_to_db_inst $cell] getName] 1
  }
}
set fabric {}
set core {}
foreach inst $flops {
  if {[dict exists $fabric_names [$inst getName]]} {
    lappend fabric $inst
  } else {
    lappend core $inst
  }
}
set core_chains [expr {$scan(chains) - 1}]
puts "scan stitch: [llength $core] core flops on $core_chains chains, [llength $fabric] fabric flops on chain $scan(fabric_chain)"
if {[llength $fabric] > $scan(max_length)} {
  error "scan stitch: [llength $fabric] fabric flops exceed one chain of $scan(max_length)"
}
if {[llength $core] > $core_chains * $scan(max_length)} {
  error "scan stitch: [llength $core] core flops exceed $core_chains chains of $scan(max_length)"
}
if {![llength $fabric] || ![llength $core]} {
  error "scan stitch: a clock domain has no flops"
}

# Domain of each flop, and the flops that a chain must not end on: those whose
# data comes straight from an asynchronous port or from the other clock domain,
# which is the first stage of every synchronizer.
foreach inst $core {
  set domain([$inst getName]) core
}
foreach inst $fabric {
  set domain([$inst getName]) fabric
}
proc data_source {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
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
      return [list inst [$inst getName]]
    }
    set iterm [lindex $inputs 0]
  }
  return {}
}
set unsafe_ends {}
foreach inst $flops {
  lassign [data_source [$inst findITerm D]] kind name
  if {$kind eq "port" && $name in $scan(async_ports)} {
    dict set unsafe_ends [$inst getName] 1
  }
  if {$kind eq "inst" && [info exists domain($name)] && $domain($name) ne $domain([$inst getName])} {
    dict set unsafe_ends [$inst getName] 1
  }
}
puts "scan stitch: [dict size $unsafe_ends] synchronizer first stages may not end a chain:"
foreach name [dict keys $unsafe_ends] {
  puts "  [string map {\\ {}} $name]"
}

# Order a set of flops in a serpentine over strips of two rows
set strip [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc serpentine {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# Cut the core flops into bands of equal count from south to north
set keyed [lmap inst $core {list [lindex [$inst getLocation] 1] $inst}]
set by_y [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
set chains {}
set total [llength $by_y]
for {set band 0} {$band < $core_chains} {incr band} {
  set first [expr {$band * $total / $core_chains}]
  set last [expr {($band + 1) * $total / $core_chains - 1}]
  dict set chains [expr {$scan(first_chain) + $band}] [serpentine [lrange $by_y $first $last] $strip]
}
dict set chains $scan(fabric_chain) [serpentine $fabric $strip]

# Move a safe flop to the end of a chain that would end on a first stage
dict for {chain members} $chains {
  set end [expr {[llength $members] - 1}]
  if {![dict exists $unsafe_ends [[lindex $members $end] getName]]} {
    continue
  }
  for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $unsafe_ends [[lindex $members $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan stitch: chain $chain has only first stages"
  }
  set safe [lindex $members $index]
  set members [lreplace $members $index $index [lindex $members $end]]
  lset members $end $safe
  dict set chains $chain $members
}

# Remove the ties, buffers and inverters that drove a scan output with a constant,
# back from a net that has lost its last load
proc sweep_constant {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set driver {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# Wire each chain from its scan_in port through SI and QN to its scan_out port
set buffer_master [$db findMaster $scan(port_buffer)]
set report [open $::env(FLOW_CHAINS) w]
puts $report "# Generated by flow/top/scan_stitch.tcl: spine scan chains, scan_in to scan_out"
dict for {chain members} $chains {
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous $in_net
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    }
    set previous [$output getNet]
  }

  # Drive the scan_out port from a buffer in place of its tie-off
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  set out_net [odb::dbNet_create $block "scan_chain${chain}_out"]
  $out_port disconnect
  $out_port connect $out_net
  sweep_constant $old_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_chain${chain}_out_buffer"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $members end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set length [llength $members]
  set kind [expr {$chain == $scan(fabric_chain) ? "fabric" : "core"}]
  puts $report "chain $chain $kind length $length inverting [expr {$length % 2}]"
  foreach inst $members {
    puts $report "  [string map {\\ {}} [$inst getName]]"
  }
  puts "scan stitch: chain $chain $kind $length flops"
}
close $report
global_connect
