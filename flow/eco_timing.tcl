# Timing ECO on a routed level, before fill

source $::env(FLOW_SETTINGS)
source $::env(FLOW_ROUTE_SETTINGS)
source $::env(FLOW_TRIAL_HOOK)
set setup_margin $route(setup_margin)
set hold_margin $route(hold_margin)
set rounds $route(eco_rounds)
set checks {setup hold}
if {[info exists route(eco_checks)]} {
  set checks $route(eco_checks)
}
if {[info exists ::env(FLOW_ECO_MARGINS)]} {
  lassign $::env(FLOW_ECO_MARGINS) setup_margin hold_margin rounds
}

source [file join [file dirname [info script]] read_modes.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

# Where the level asks for it, time on OpenROAD's extraction, as sign-off
# does, in place of the layout tool's. The trials route and extract with the
# layout tool, so this follows each one.
proc signoff_wires {} {
  global route
  if {![info exists route(eco_extraction)] || $route(eco_extraction) ne "signoff"} {
    return
  }
  set spef [file join [file dirname $::env(FLOW_OUTPUT)] eco_timing.spef]
  extract_as_signoff "" $spef
  read_spef $spef
}
signoff_wires

set faster {_R _L _L _SL}
set hold_cell $route(eco_hold_cell)
set shield_cell $route(eco_shield_cell)

# Move a cell to the next faster flavour; 1 if it moved. A kept port buffer
# stays, in its faster flavour.
proc make_faster {inst} {
  global faster
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t)(_R|_L)$} $master -> stem flavour]} {
    return 0
  }
  set target $stem[dict get $faster $flavour]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $target]
  $inst setDoNotTouch $kept
  if {[[$inst getMaster] getName] ne $target} {
    error "eco: [$inst getName] stayed $master"
  }
  return 1
}

# Location of an instance in microns
proc location {inst} {
  global block
  set box [$inst getBBox]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  return [list [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}]]
}

# The instance of a pin's full name in the timer, or NULL for a port
proc pin_inst {pin} {
  global block
  set slash [string last / $pin]
  if {$slash < 0} {
    return NULL
  }
  return [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
}

# Buffers of a path that drive only the next buffer of the path, in order
proc chain_buffers {path} {
  set chain {}
  set last ""
  foreach point [get_property $path points] {
    set inst [pin_inst [get_full_name [get_property $point pin]]]
    if {$inst eq "NULL" || $inst eq $last} {
      continue
    }
    set last $inst
    lappend chain $inst
  }
  set runs {}
  set run {}
  foreach inst $chain {
    if {[single_load_buffer $inst]} {
      lappend run $inst
    } else {
      if {[llength $run] > 0} {
        lappend runs $run
      }
      set run {}
    }
  }
  if {[llength $run] > 0} {
    lappend runs $run
  }
  return $runs
}

# 1 for a buffer that may go, whose input net feeds it alone
proc single_load_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 0
      }
      set loads 0
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
      return [expr {$loads == 1}]
    }
  }
  return 0
}

report_scenes "eco: before"
set swapped 0
set holds 0
set shields 0
set unchained 0
# Setup misses, with the wider margin of the data output ports
proc setup_misses {} {
  global setup_margin route checks
  if {"setup" ni $checks} {
    return [dict create]
  }
  set ends [under_margin max $setup_margin]
  set ports [get_ports -quiet $route(eco_output_ports)]
  if {[llength $ports] == 0} {
    return $ends
  }
  foreach path [find_timing_paths -to $ports -path_delay max -slack_max $route(eco_output_margin) \
    -group_path_count 10000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $ends $end] || $slack < [lindex [dict get $ends $end] 0]} {
      dict set ends $end [list $slack $path]
    }
  }
  return $ends
}

for {set round 1} {$round <= $rounds} {incr round} {
  set setup_ends [setup_misses]
  set hold_ends [under_margin min $hold_margin]
  puts "eco: round $round, [dict size $setup_ends] endpoints under $setup_margin ps of setup, [dict size $hold_ends] under $hold_margin ps of hold"
  if {[dict size $setup_ends] == 0 && [dict size $hold_ends] == 0} {
    break
  }

  # Setup: every cell on the worst path to a faster flavour. Where none can
  # move, a buffer takes the other loads off the most loaded net of the path.
  set shield_pins {}
  set chain_removals {}
  set chain_sizes {}
  array unset seen
  array unset seen_chain
  dict for {end entry} $setup_ends {
    set path [lindex $entry 1]
    set moved 0
    foreach point [get_property $path points] {
      set inst [pin_inst [get_full_name [get_property $point pin]]]
      if {$inst ne "NULL" && ![info exists seen([$inst getName])]} {
        set seen([$inst getName]) 1
        incr moved [make_faster $inst]
      }
    }
    incr swapped $moved
    if {$moved == 0} {
      puts [format "eco: setup %.1f ps at %s, no cell on its path to swap" [lindex $entry 0] $end]
      report_checks -path_delay max -to [get_pins $end] -fields {cap slew} -digits 1

      # A chain of repair buffers, each driving the next over a short wire,
      # costs a buffer's delay every few microns: take out every second one
      # and size the rest up. Elsewhere, shield the path's most loaded net.
      set removed 0
      foreach run [chain_buffers $path] {
        if {[llength $run] < 3} {
          continue
        }
        for {set i 0} {$i < [llength $run]} {incr i} {
          set inst [lindex $run $i]
          if {[info exists seen_chain([$inst getName])]} {
            continue
          }
          set seen_chain([$inst getName]) 1
          if {$i % 2 == 1} {
            lappend chain_removals $inst
            incr removed
          } else {
            lappend chain_sizes $inst
          }
        }
      }
      if {$removed > 0} {
        puts "eco: setup at $end: $removed chain buffers to take out"
      } else {
        lappend shield_pins $end
      }
    }
  }

  # Hold: a buffer ahead of each endpoint that misses, beside it
  set edits [expr {[dict size $hold_ends] > 0 || [llength $shield_pins] > 0 || [llength $chain_removals] > 0}]
  if {$edits} {
    trial_begin
  }

  # Chains: the buffers to go, then the ones kept one size up
  if {[llength $chain_removals] > 0} {
    set names {}
    foreach inst $chain_removals {
      lappend names [$inst getName]
    }
    set cells [get_cells $names]
    if {[llength $cells] != [llength $names]} {
      error "eco: [llength $names] chain buffers named, [llength $cells] found"
    }
    remove_buffers $cells
    foreach name $names {
      if {[$block findInst $name] ne "NULL"} {
        error "eco: chain buffer $name stayed"
      }
    }
    incr unchained [llength $names]
    foreach inst $chain_sizes {
      set master [[$inst getMaster] getName]
      if {[regsub {^BUFx(2|3)_} $master BUFx4_ target]} {
        $inst swapMaster [[ord::get_db] findMaster $target]
      }
    }
    puts "eco: [llength $names] chain buffers taken out, [llength $chain_sizes] kept"
  }
  dict for {end entry} $hold_ends {
    set load [pin_inst $end]
    set load_pin $end

    # An output port keeps its port buffer, so the hold buffer goes ahead of that
    if {$load eq "NULL"} {
      set bterm [$block findBTerm $end]
      set load ""
      if {$bterm ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
          if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set load [$iterm getInst]
          }
        }
      }
      if {$load eq ""} {
        error "eco: hold miss at port $end, which no buffer drives"
      }
      set load_pin [string map {"\\\[" "\[" "\\\]" "\]"} [$load getName]]/A
    }
    # A kept port buffer is kept for the move only, as its net changes and it does not
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    set added [insert_buffer -load_pins [get_pins $load_pin] -buffer_cell [lindex [get_lib_cells $hold_cell] 0] \
      -buffer_name eco_hold$holds -net_name eco_hold${holds}_net -location [location $load]]
    $load setDoNotTouch $kept
    if {$added eq ""} {
      error "eco: no buffer went in ahead of $end"
    }
    set name [get_full_name $added]
    puts "eco: $name ($hold_cell) ahead of $load_pin"
    incr holds
  }

  # Setup paths with nothing left to swap: the other loads of the path's
  # most loaded net, where they have setup slack to give, move behind a buffer
  foreach end $shield_pins {
    set path [lindex [dict get $setup_ends $end] 1]
    set best ""
    set best_loads {}
    foreach point [get_property $path points] {
      set pin [get_pins -quiet [get_full_name [get_property $point pin]]]
      if {$pin eq "" || [get_property $pin direction] ne "input"} {
        continue
      }
      set net [get_nets -of_objects $pin]
      if {[info exists shielded([get_full_name $net])]} {
        continue
      }
      set others {}
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set load_slack [get_property $load slack_max]
        if {[get_full_name $load] ne [get_full_name $pin] && $load_slack ne "INF" && $load_slack >= $setup_margin + $route(eco_shield_slack)} {
          lappend others $load
        }
      }
      if {[llength $others] > [llength $best_loads]} {
        set best [get_full_name $pin]
        set best_loads $others
      }
    }
    if {$best eq ""} {
      puts "eco: setup at $end has no cell to swap and no net with loads to spare"
      continue
    }
    set shielded([get_full_name [get_nets -of_objects [get_pins $best]]]) 1
    set added [insert_buffer -load_pins $best_loads -buffer_cell [lindex [get_lib_cells $shield_cell] 0] \
      -buffer_name eco_shield$shields -net_name eco_shield${shields}_net -location [location [pin_inst $best]]]
    if {$added eq ""} {
      error "eco: no buffer went in beside $best"
    }
    set name [get_full_name $added]
    puts "eco: $name ($shield_cell) takes [llength $best_loads] loads off the net of $best"
    incr shields
  }
  if {$edits} {
    puts "eco: round $round, [trial_route] router markers"
    trial_keep
    signoff_wires
  }
  puts "eco: round $round, $swapped cells swapped, $holds hold buffers, $shields shield buffers, $unchained chain buffers out so far"
}

# Fail while any endpoint stays under a margin, so that no layout slips by
set setup_ends [setup_misses]
set hold_ends [under_margin min $hold_margin]
report_scenes "eco: after"
puts "eco: $swapped cells swapped, $holds hold buffers, $shields shield buffers, $unchained chain buffers out"
if {[dict size $setup_ends] > 0 || [dict size $hold_ends] > 0} {
  foreach {kind ends} [list setup $setup_ends hold $hold_ends] {
    foreach end [lrange [dict keys $ends] 0 19] {
      puts [format "eco: %s %.1f ps at %s" $kind [lindex [dict get $ends $end] 0] $end]
    }
  }
  puts "FAILED eco_timing: [dict size $setup_ends] endpoints under $setup_margin ps of setup and [dict size $hold_ends] under $hold_margin ps of hold remain"
  exit 1
}
check_placement
write_db $::env(FLOW_OUTPUT)
