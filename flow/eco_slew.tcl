# Slew ECO on a repaired level, before fill

source $::env(FLOW_SETTINGS)
source $::env(FLOW_ROUTE_SETTINGS)
source [file join [file dirname [info script]] read_corners.tcl]
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Time on extracted wires
set spef [file rootname $::env(FLOW_OUTPUT)].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Free every input port of its case analysis. The repairs time a net that
# case analysis holds constant (the scan enable's tree in func and mbist) with
# no slew at all, while sign-off judges every net in every mode.
foreach port [all_inputs] {
  unset_case_analysis $port
}
set_max_transition $route(max_slew) [current_design]

# Pins over the slew target, from the violator report
proc slew_violators {} {
  set pins {}
  set file [file rootname $::env(FLOW_OUTPUT)].slew.rpt
  report_check_types -max_slew -violators -no_line_splits -digits 4 > $file
  set channel [open $file]
  set report [read $channel]
  close $channel
  foreach line [split $report \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*" $line] || [regexp {^-+$} $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
      continue
    }
    error "eco: unread line of the slew report: $line"
  }
  return [lsort -unique $pins]
}

# The driving instance of the net on a pin or port, or "" for an input port
proc net_driver {block pin} {
  set iterm [$block findITerm $pin]
  if {$iterm ne "NULL"} {
    set net [$iterm getNet]
  } else {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      error "eco: no pin or port $pin in the database"
    }
    set net [$bterm getNet]
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [[$other getInst] getName]
    }
  }
  return ""
}

# Faster flavours in order. They share footprint and pins, so a swap moves no
# cell and changes no wire.
set faster {_R _L _L _SL}
set swapped 0
set stuck {}
for {set round 1} {$round <= 3} {incr round} {
  set drivers {}
  foreach pin [slew_violators] {
    set driver [net_driver $block $pin]
    if {$driver ne ""} {
      dict set drivers $driver 1
    }
  }
  set changed 0
  foreach driver [dict keys $drivers] {
    set inst [$block findInst $driver]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t)(_R|_L)$} $master -> stem flavour]} {
      dict set stuck $driver $master
      continue
    }
    set target $stem[dict get $faster $flavour]
    # A kept port buffer stays, in its faster flavour
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $target]
    $inst setDoNotTouch $kept
    if {[[$inst getMaster] getName] ne $target} {
      error "eco: $driver stayed $master"
    }
    puts "eco: round $round: $driver $master -> $target"
    incr changed
  }
  incr swapped $changed
  if {$changed == 0} {
    break
  }
}

set left [slew_violators]
foreach {driver master} $stuck {
  puts "eco: $driver ($master) has no faster flavour"
}
puts "eco: $swapped drivers swapped, [llength $left] pins over $route(max_slew) ps"
foreach pin [lrange $left 0 19] {
  puts "eco: over: $pin"
}

# Setup by threshold voltage: where route(eco_setup_margin) is set, each cell
# on the worst path to an endpoint with less setup slack than that margin, in
# the mode's own constraints, moves to the next faster flavour. No cell moves
# and no wire changes.
if {[info exists route(eco_setup_margin)]} {
  read_sdc $::env(FLOW_SDC)
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set vt_swapped 0
  for {set round 1} {$round <= 5} {incr round} {
    set cells [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $route(eco_setup_margin)] {
      foreach point [get_property $path_end points] {
        set name [get_full_name [get_property $point pin]]
        set slash [string last / $name]
        if {$slash > 0} {
          dict set cells [string range $name 0 [expr {$slash - 1}]] 1
        }
      }
    }
    set changed 0
    foreach cell [dict keys $cells] {
      set inst [$block findInst $cell]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t)(_R|_L)$} $master -> stem flavour]} {
        continue
      }
      set target $stem[dict get $faster $flavour]
      $inst swapMaster [[ord::get_db] findMaster $target]
      incr changed
    }
    puts "eco: setup round $round: [dict size $cells] cells on paths under $route(eco_setup_margin) ps, $changed swapped"
    incr vt_swapped $changed
    if {$changed == 0} {
      break
    }
  }
  puts "eco: setup: $vt_swapped cells swapped, worst setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
}

check_placement
write_db $::env(FLOW_OUTPUT)
