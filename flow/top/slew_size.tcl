# Slew sizing on the routed top, before fill

source $::env(FLOW_SETTINGS)
source $::env(FLOW_ROUTE_SETTINGS)
source $::env(FLOW_TRIAL_HOOK)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $flow_dir read_corners.tcl]
source [file join $flow_dir parasitics.tcl]
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Judge every net in every mode, as sign-off does, since case analysis would
# leave a net held constant (the clock mux select) with no slew at all. The
# limit is 20 ps inside the kit's 320 ps at SS.
set size_slew 300
foreach port [all_inputs] {
  unset_case_analysis $port
}
set_max_transition $size_slew [current_design]

# Time on OpenROAD's extraction, as sign-off does
proc time_as_signoff {} {
  set spef [file join [file dirname $::env(FLOW_OUTPUT)] slew_size.spef]
  extract_as_signoff "" $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
time_as_signoff

# Driving instances of the nets whose pins are over the limit at either corner
proc over_limit {} {
  global block size_slew
  set drivers [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $size_slew} {
      continue
    }
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      error "slew: no pin $name in the database"
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        dict lappend drivers [[$other getInst] getName] [format "%s %.1f ps" $name $slew]
      }
    }
  }
  return $drivers
}

# The next drive strength of a cell's family and flavour, or "" at the top
proc stronger {master} {
  if {![regexp {^([A-Z]+[0-9]*)x([0-9]+)f?(_ASAP7_75t_[A-Z]+)$} $master -> family drive flavour]} {
    return ""
  }
  for {set next [expr {$drive + 1}]} {$next <= 24} {incr next} {
    foreach suffix {"" f} {
      set name ${family}x$next$suffix$flavour
      if {[[ord::get_db] findMaster $name] eq "NULL"} {
        continue
      }
      set barred 0
      foreach pattern $::env(FLOW_DONT_USE) {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred} {
        return $name
      }
    }
  }
  return ""
}

set sized 0
for {set round 1} {$round <= 3} {incr round} {
  set drivers [over_limit]
  puts "slew: round $round, [dict size $drivers] drivers over $size_slew ps"
  if {[dict size $drivers] == 0} {
    break
  }

  # Each driver one drive strength up, placed and routed in one trial
  trial_begin
  set changed 0
  dict for {driver over} $drivers {
    set inst [$block findInst $driver]
    set master [[$inst getMaster] getName]
    set target [stronger $master]
    if {[$inst isDoNotTouch] || $target eq ""} {
      puts "slew: $driver ($master) kept: [join $over {, }]"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $target]
    puts "slew: $driver $master -> $target: [join $over {, }]"
    incr changed
  }
  if {$changed == 0} {
    trial_undo
    break
  }
  puts "slew: round $round, [trial_route] router markers"
  trial_keep
  incr sized $changed
  time_as_signoff
}

# Fail on any pin still over the limit, so that no layout slips by
set left [over_limit]
puts "slew: $sized drivers sized up, [dict size $left] drivers over $size_slew ps left"

# Report timing in the mode's own constraints
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {[dict size $left] > 0} {
  dict for {driver over} $left {
    puts "slew: left at $driver: [join $over {, }]"
  }
  puts "FAILED slew_size: [dict size $left] drivers over $size_slew ps remain"
  exit 1
}
check_placement
write_db $::env(FLOW_OUTPUT)
