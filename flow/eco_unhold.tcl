# Hold buffer ECO on a routed level, after its repairs
#
# Hold repair pads a path when it is inserted, and the setup repairs that
# come after it do not take its buffers out, even where later changes leave
# the path far more hold slack than the padding. On run t12 two hold buffers
# stood on the path from the header valid of pipe 2 to its output clock gate,
# which missed setup by 23.1 ps in the flow's timing, while every hold check
# through them had 39.1 ps at FF in flat timing.
#
# For each endpoint whose setup slack at the slow corner is under
# route(unhold_setup_margin), in the mode's constraints, this stage takes out
# the hold buffers (cells that the hold repair named hold*) on its worst path,
# one after the other along the path, while the least hold slack through each
# at the fast corner, less the delays of all that the path has lost, stays at
# or above route(hold_margin). It then routes the joined nets again.
#
# The choice is made in a session with the functional constraints
# (FLOW_UNHOLD_LIST names the file it writes), and checked in a second with
# the shift constraints (FLOW_UNHOLD_CHOSEN names that file), which removes
# the buffers that shift hold allows too.
#
# Prints "unhold: N hold buffers removed" and fails on a line or a path that
# it can't read.

source $::env(FLOW_SETTINGS)
source $::env(FLOW_ROUTE_SETTINGS)
source [file join [file dirname [info script]] read_corners.tcl]
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set block [ord::get_db_block]

# Time on extracted wires
set spef [file rootname $::env(FLOW_OUTPUT)].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
puts "unhold: before, worst setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Least hold slack through a pin at the fast corner, and the delay of the
# buffer that drives it there
proc hold_through {pin} {
  set paths [find_timing_paths -path_delay min -through [get_pins $pin] -corner fast -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}
proc fast_delay {inst} {
  set paths [find_timing_paths -path_delay min -through [get_pins $inst/Y] -corner fast -group_path_count 1]
  if {[llength $paths] == 0} {
    error "unhold: no hold path through $inst/Y"
  }
  set in ""
  set out ""
  foreach point [get_property [lindex $paths 0] points] {
    set name [get_full_name [get_property $point pin]]
    if {$name eq "$inst/A"} {
      set in [get_property $point arrival]
    } elseif {$name eq "$inst/Y"} {
      set out [get_property $point arrival]
    }
  }
  if {$in eq "" || $out eq ""} {
    error "unhold: hold path through $inst/Y does not show its input and output"
  }
  return [expr {$out - $in}]
}

if {![info exists ::env(FLOW_UNHOLD_CHOSEN)]} {
  set chosen [dict create]
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $route(unhold_setup_margin)]
  puts "unhold: [llength $ends] endpoints under $route(unhold_setup_margin) ps of setup"
  foreach path $ends {
    set lost 0.0
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if {![regexp {^(hold\d+)/Y$} $name -> inst]} {
        continue
      }
      set master [[[$block findInst $inst] getMaster] getName]
      if {[dict exists $chosen $inst]} {
        set lost [expr {$lost + [dict get $chosen $inst]}]
        continue
      }
      set slack [hold_through $name]
      if {$slack eq ""} {
        continue
      }
      set delay [fast_delay $inst]
      if {$slack - $lost - $delay >= $route(hold_margin)} {
        dict set chosen $inst $delay
        set lost [expr {$lost + $delay}]
        puts [format "unhold: %s (%s) on the path to %s: hold %.1f ps through it, %.1f ps at FF" \
          $inst $master [get_full_name [get_property $path endpoint]] $slack $delay]
      }
    }
  }
  set channel [open $::env(FLOW_UNHOLD_LIST) w]
  dict for {inst delay} $chosen {
    puts $channel "$inst $delay"
  }
  close $channel
  puts "unhold: [dict size $chosen] hold buffers chosen in this mode, written to $::env(FLOW_UNHOLD_LIST)"
  exit 0
}

# Second session, in shift: of the buffers that the functional session chose,
# keep those whose worst hold path in this mode, less the delays of every
# chosen buffer on it, stays at or above route(hold_margin)
set offered [dict create]
set channel [open $::env(FLOW_UNHOLD_CHOSEN)]
while {[gets $channel line] >= 0} {
  if {![regexp {^(hold\d+) ([-0-9.e]+)$} $line -> inst delay]} {
    error "unhold: unread line of $::env(FLOW_UNHOLD_CHOSEN): $line"
  }
  dict set offered $inst $delay
}
close $channel
set chosen [dict create]
dict for {inst delay} $offered {
  set paths [find_timing_paths -path_delay min -through [get_pins $inst/Y] -corner fast -group_path_count 1]
  if {[llength $paths] == 0} {
    dict set chosen $inst $delay
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  set lost 0.0
  foreach point [get_property [lindex $paths 0] points] {
    set name [get_full_name [get_property $point pin]]
    if {[regexp {^(hold\d+)/Y$} $name -> other] && [dict exists $offered $other]} {
      set lost [expr {$lost + [dict get $offered $other]}]
    }
  }
  if {$slack - $lost >= $route(hold_margin)} {
    dict set chosen $inst $delay
  } else {
    puts [format "unhold: %s stays: hold %.1f ps in this mode, %.1f ps of chosen buffers on that path" $inst $slack $lost]
  }
}
puts "unhold: [dict size $chosen] of [dict size $offered] chosen buffers allowed in this mode"

# Take the buffers out one at a time, and route the joined nets again. A
# buffer that the tool keeps (it then stays in the design) is listed.
set removed {}
set kept {}
set net_names {}
if {[dict size $chosen] > 0} {
  global_route -start_incremental
  foreach inst [dict keys $chosen] {
    set nets {}
    foreach pin {A Y} {
      lappend nets [[[$block findInst $inst] findITerm $pin] getNet]
    }
    set names [lmap net $nets {$net getName}]
    remove_buffers $inst
    if {[$block findInst $inst] ne "NULL"} {
      lappend kept $inst
      puts "unhold: $inst kept by the tool"
      continue
    }
    lappend removed $inst
    lappend net_names {*}$names
  }
  foreach name [lsort -unique $net_names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(FLOW_REPORTS)/unhold_drc.rpt -bottom_routing_layer $route(bottom_layer) \
    -top_routing_layer $route(top_layer)
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
set names $removed
puts "unhold: [llength $names] hold buffers removed, [llength $kept] kept by the tool"
puts "unhold: after, worst setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
check_placement
write_db $::env(FLOW_OUTPUT)
