# Hold buffer recovery on a routed level

source $::env(FLOW_SETTINGS)
source $::env(FLOW_ROUTE_SETTINGS)
source $::env(FLOW_TRIAL_HOOK)
set hold_margin $route(hold_margin)
set setup_margin $route(setup_margin)
set guard $route(recover_guard)

source [file join [file dirname [info script]] read_modes.tcl]

# Endpoints that an edit took under a margin, or further under it, and their paths
proc new_misses {before after margin} {
  set misses [dict create]
  dict for {end entry} $after {
    lassign $entry slack path
    if {$slack >= $margin} {
      continue
    }
    if {[dict exists $before $end] && $slack >= [lindex [dict get $before $end] 0]} {
      continue
    }
    dict set misses $end $entry
  }
  return $misses
}

# What a miss lacks: to the margin, or to its slack before where that was less
proc shortfall {before end slack margin} {
  set target $margin
  if {[dict exists $before $end]} {
    set target [lindex [dict get $before $end] 0]
  }
  return [expr {$target - $slack}]
}

report_scenes "recover: before"
set hold_before [under_margin min $hold_margin]
set setup_before [under_margin max $setup_margin]
puts "recover: before, [dict size $hold_before] endpoints under $hold_margin ps of hold, [dict size $setup_before] under $setup_margin ps of setup"

# Choose hold buffers to take out. The worst hold path through each is
# traced, with the buffer's own delay on it and the other hold buffers that
# it passes. Buffers with the least delay go first, each where every traced
# path through it keeps the hold margin and the guard, less the delays of the
# buffers already chosen on that path.
proc choose_buffers {refused} {
  global block hold_margin guard delay
  set buffers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match hold* $name] && [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"} {
      lappend buffers $name
    }
  }
  set untimed 0
  foreach name $buffers {
    set lost($name) 0.0
    set path [worst_path $name/Y min]
    if {$path eq ""} {
      set delay($name) 0.0
      incr untimed
      continue
    }
    set slack($name) [get_property $path slack]
    set in ""
    set out ""
    set passed {}
    foreach point [get_property $path points] {
      set pin [get_full_name [get_property $point pin]]
      if {$pin eq "$name/A"} {
        set in [get_property $point arrival]
      } elseif {$pin eq "$name/Y"} {
        set out [get_property $point arrival]
      }
      if {[regexp {^(hold\d+)/Y$} $pin -> other]} {
        lappend passed $other
      }
    }
    if {$in eq "" || $out eq ""} {
      error "recover: the hold path through $name does not show its input and output"
    }
    set delay($name) [expr {$out - $in}]
    foreach other $passed {
      lappend through($other) $name
    }
  }

  set chosen {}
  foreach entry [lsort -real -index 1 [lmap name $buffers {list $name $delay($name)}]] {
    set name [lindex $entry 0]
    if {[dict exists $refused $name]} {
      continue
    }
    set owners [expr {[info exists through($name)] ? $through($name) : {}}]
    set fits 1
    foreach owner $owners {
      if {$slack($owner) - $lost($owner) - $delay($name) < $hold_margin + $guard} {
        set fits 0
        break
      }
    }
    if {!$fits} {
      continue
    }
    lappend chosen $name
    foreach owner $owners {
      set lost($owner) [expr {$lost($owner) + $delay($name)}]
    }
  }
  puts "recover: [llength $buffers] hold buffers, $untimed on no timed path, [llength $chosen] chosen"
  return $chosen
}

# Name a pin as the timer does. The database escapes brackets in instance
# names, and the timer does not.
proc pin_name {iterm} {
  return [string map {"\\\[" "\[" "\\\]" "\]"} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Pins that lose a chosen buffer: each load that a chain of chosen buffers
# fed, and each driver of such a chain
proc chain_loads {name} {
  global block picked
  set loads {}
  set net [[$block findInst $name] findITerm Y]
  foreach iterm [[$net getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [[$iterm getInst] getName]
    if {[info exists picked($load)] && [[$iterm getMTerm] getName] eq "A"} {
      lappend loads {*}[chain_loads $load]
    } else {
      lappend loads [pin_name $iterm]
    }
  }
  foreach bterm [[$net getNet] getBTerms] {
    lappend loads [$bterm getName]
  }
  return $loads
}
proc chain_driver {name} {
  global block picked
  set net [[[$block findInst $name] findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
      if {[info exists picked($driver)]} {
        return [chain_driver $driver]
      }
      return [pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

# Buffers that lost their place on a path, the larger delays first, enough
# to make up what the path lacks; on a setup path every one of them
proc blame {path need loads drivers} {
  global delay
  set found {}
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {[dict exists $loads $pin]} {
      lappend found {*}[dict get $loads $pin]
    }
    if {$need eq "" && [dict exists $drivers $pin]} {
      lappend found {*}[dict get $drivers $pin]
    }
  }
  set found [lsort -unique $found]
  if {$need eq ""} {
    return $found
  }
  set back {}
  set sum 0.0
  foreach name [lsort -command {apply {{a b} {expr {$::delay($b) < $::delay($a) ? -1 : 1}}}} $found] {
    if {$sum >= $need} {
      break
    }
    lappend back $name
    set sum [expr {$sum + $delay($name)}]
  }
  return $back
}

# Removed buffers near the start and end of a path. The router moves the
# wires beside the nets it routes, the clock wires of nearby registers too,
# which can cost a path several ps with no removed buffer on it.
proc removed_near {path} {
  global block spot route
  set reach [expr {$route(recover_reach) * [$block getDbUnitsPerMicron]}]
  set places {}
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash < 0} {
      continue
    }
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      set box [$inst getBBox]
      lappend places [list [$box xCenter] [$box yCenter]]
    }
  }
  set near {}
  foreach name [array names spot] {
    lassign $spot($name) x y
    foreach place $places {
      lassign $place px py
      if {abs($x - $px) <= $reach && abs($y - $py) <= $reach} {
        lappend near $name
        break
      }
    }
  }
  return $near
}

# Take out a buffer that the tool keeps, by hand: its loads move to its
# input net. The tool keeps a buffer whose load is a kept port buffer, which
# may change nets only with its keep flag lifted for the move.
proc remove_by_hand {name} {
  global block
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[$input isDoNotTouch] || [$output isDoNotTouch] || ([llength [$input getBTerms]] > 0 && [llength [$output getBTerms]] > 0)} {
    return 0
  }
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} {
      continue
    }
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    $load setDoNotTouch $kept
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return 1
}

# Take the chosen buffers out in a trial, route and extract the joined nets,
# and time every scene. A new miss puts back the buffers that it names, and
# the round is tried again from the database as it was. A round with no miss
# to mend is kept. Each pass chooses
# again on the wires that the last one left.
set refused [dict create]
set removed 0
set put_back 0
set beside 0
for {set pass 1} {$pass <= $route(recover_passes)} {incr pass} {
  set chosen [choose_buffers $refused]
  if {[llength $chosen] < $route(recover_least)} {
    break
  }
  set done 0
  for {set round 1} {$round <= $route(recover_rounds)} {incr round} {
    array unset picked
    foreach name $chosen {
      set picked($name) 1
    }
    set loads [dict create]
    set drivers [dict create]
    foreach name $chosen {
      foreach pin [chain_loads $name] {
        dict lappend loads $pin $name
      }
      dict lappend drivers [chain_driver $name] $name
    }

    array unset spot
    foreach name $chosen {
      set box [[$block findInst $name] getBBox]
      set spot($name) [list [$box xCenter] [$box yCenter]]
    }

    trial_begin
    set kept {}
    foreach name $chosen {
      # An empty argument would take out every buffer, the clock trees too
      if {$name eq ""} {
        error "recover: empty buffer name"
      }
      remove_buffers $name
      if {[$block findInst $name] ne "NULL" && ![remove_by_hand $name]} {
        lappend kept $name
      }
    }
    set markers [trial_route]
    set label "recover: pass $pass, round $round"
    puts "$label: [expr {[llength $chosen] - [llength $kept]}] buffers out, [llength $kept] kept by the tool, $markers router markers"

    set hold_misses [new_misses $hold_before [under_margin min $hold_margin] $hold_margin]
    set setup_misses [new_misses $setup_before [under_margin max $setup_margin] $setup_margin]
    puts "$label: [dict size $hold_misses] new hold misses, [dict size $setup_misses] new setup misses"

    # Name the buffers to put back. A miss with no removed buffer on its path
    # was moved by the rerouted nets beside it: within the tolerance it
    # stands, beyond it the removed buffers near its registers go back.
    set back {}
    set unexplained 0
    set moved 0
    foreach {kind misses before margin} [list hold $hold_misses $hold_before $hold_margin setup $setup_misses $setup_before $setup_margin] {
      dict for {end entry} $misses {
        lassign $entry end_slack path
        set lack [shortfall $before $end $end_slack $margin]
        if {$kind eq "hold"} {
          set names [blame $path [expr {$lack + $guard}] $loads $drivers]
        } else {
          set names [blame $path "" $loads $drivers]
        }
        if {[llength $names] > 0} {
          lappend back {*}$names
        } elseif {$lack <= $route(recover_tolerance)} {
          incr moved
          puts [format "$label: %s %.2f ps at %s, %.2f ps lost beside its path" $kind $end_slack $end $lack]
        } else {
          set names [removed_near $path]
          if {[llength $names] > 0} {
            lappend back {*}$names
            puts [format "$label: %s %.1f ps at %s, %d removed buffers near its registers" $kind $end_slack $end [llength $names]]
            continue
          }
          incr unexplained
          puts [format "$label: %s %.1f ps at %s, no removed buffer on its path or near it" $kind $end_slack $end]
          report_checks -path_delay [expr {$kind eq "hold" ? "min" : "max"}] -to [get_pins $end] -fields {cap slew} -digits 1
        }
      }
    }
    set back [lsort -unique $back]
    if {[llength $back] == 0 && $unexplained == 0} {
      trial_keep
      foreach name $kept {
        dict set refused $name 1
      }
      incr removed [expr {[llength $chosen] - [llength $kept]}]
      incr beside $moved
      set done 1
      break
    }
    trial_undo
    if {$unexplained > 0} {
      error "recover: $unexplained new misses that no removed buffer explains"
    }
    foreach name $back {
      dict set refused $name 1
    }
    incr put_back [llength $back]
    set remaining {}
    foreach name $chosen {
      if {$name ni $back} {
        lappend remaining $name
      }
    }
    set chosen $remaining
    puts "$label: [llength $back] buffers put back"
  }
  if {!$done} {
    error "recover: new misses remain after $route(recover_rounds) rounds of pass $pass"
  }
}

puts "recover: $removed hold buffers removed, $put_back put back, $beside endpoints within $route(recover_tolerance) ps of their margin moved by the nets beside them"
report_scenes "recover: after"
check_placement
write_db $::env(FLOW_OUTPUT)
