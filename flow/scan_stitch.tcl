# Scan chains by location

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    lappend flops $inst
  }
}
set length [expr {int(ceil(double([llength $flops]) / $scan(chains)))}]

# Find each synchronizer's second stage, through at most one inverter or buffer
proc second_stage {flop} {
  set net [[$flop findITerm QN] getNet]
  foreach depth {1 2} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $flop || ![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
          set next [$term getNet]
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      break
    }
    set net $next
  }
  error "no second stage behind [$flop getName]"
}
set pairs [dict create]
foreach flop $flops {
  if {[string match $scan(sync_first_stage) [$flop getName]]} {
    dict set pairs $flop [second_stage $flop]
  }
}
set followers [dict values $pairs]
puts "Synchronizer pairs kept together: [dict size $pairs]"

# Cut the die into bands of equal flop count, south to north
proc centre {inst axis} {
  set box [$inst getBBox]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set ordered [lsort -integer -index 1 [lmap flop $flops {list $flop [centre $flop y]}]]

# Run each chain east along the lower half of its band and back west along the upper half
set chains {}
for {set index 0} {$index < $scan(chains)} {incr index} {
  set band [lrange $ordered [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
  set half [expr {[llength $band] / 2}]
  set east [lsort -integer -index 1 [lmap entry [lrange $band 0 [expr {$half - 1}]] {list [lindex $entry 0] [centre [lindex $entry 0] x]}]]
  set west [lsort -integer -decreasing -index 1 [lmap entry [lrange $band $half end] {list [lindex $entry 0] [centre [lindex $entry 0] x]}]]
  set chain {}
  foreach entry [concat $east $west] {
    set flop [lindex $entry 0]
    if {$flop in $followers} {
      continue
    }
    lappend chain $flop
    if {[dict exists $pairs $flop]} {
      lappend chain [dict get $pairs $flop]
    }
  }
  if {[llength $chain] > $scan(max_length)} {
    error "chain $index holds [llength $chain] flops, over $scan(max_length)"
  }
  lappend chains $chain
}

# Buffer a port onto a net of the chain
set buffer_master [[ord::get_db] findMaster $place(port_buffer)]
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Drop the constant that drives each scan output, and the ties left without loads
for {set index 0} {$index < $scan(chains)} {incr index} {
  set net [port_net scan_out\[$index\]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
}
foreach inst [$block getInsts] {
  set loads 0
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads [expr {$loads + [llength [[$iterm getNet] getITerms]] - 1}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

# Join each chain, with a buffer at both ports
set order [open $::env(FLOW_CHAINS) w]
puts $order "# chain position inversions instance"
for {set index 0} {$index < $scan(chains)} {incr index} {
  set chain [lindex $chains $index]

  set head [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
  [$head findITerm A] connect [port_net scan_in\[$index\]]
  set net [odb::dbNet_create $block scan_in_buffered_$index]
  [$head findITerm Y] connect $net

  set position 0
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    puts $order "$index $position [expr {$position % 2}] [string map {\\ {}} [$flop getName]]"
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$flop getName]_scan]
      [$flop findITerm QN] connect $net
    }
    incr position
  }

  set tail [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$tail findITerm A] connect $net
  [$tail findITerm Y] connect [port_net scan_out\[$index\]]
  puts "Chain $index: [llength $chain] flops, [expr {[llength $chain] % 2 ? {inverting} : {not inverting}}]"
}
close $order
