# Listed ECO on a routed level, before fill
#
# Mends the last violations that sign-off finds, from a list of changes
# (FLOW_ECO_LIST), one a line, '#' starting a comment:
#
#   faster INSTANCE        the cell moves to the next faster threshold
#                          voltage; same footprint and pins, so no cell
#                          moves and no wire changes
#   hold LOAD_PIN MASTER   a buffer of MASTER goes in ahead of LOAD_PIN,
#                          is placed next to it, and its nets are routed
#
# Fails on a line it can't read, an instance or pin that isn't there, or a
# change that doesn't take. Prints "eco list: N changes".

source $::env(FLOW_SETTINGS)
source $::env(FLOW_ROUTE_SETTINGS)
source [file join [file dirname [info script]] read_corners.tcl]
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set block [ord::get_db_block]

set faster {_R _L _L _SL}
set swaps {}
set holds {}
set channel [open $::env(FLOW_ECO_LIST)]
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^faster\s+(\S+)$} $line -> inst]} {
    lappend swaps $inst
  } elseif {[regexp {^hold\s+(\S+)\s+(\S+)$} $line -> pin master]} {
    lappend holds [list $pin $master]
  } else {
    error "eco list: unread line: $line"
  }
}
close $channel

# Threshold voltage swaps
foreach name $swaps {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco list: no instance $name"
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t)(_R|_L)$} $master -> stem flavour]} {
    error "eco list: $name ($master) has no faster flavour"
  }
  set target $stem[dict get $faster $flavour]
  $inst swapMaster [[ord::get_db] findMaster $target]
  if {[[$inst getMaster] getName] ne $target} {
    error "eco list: $name stayed $master"
  }
  puts "eco list: $name $master -> $target"
}

# Hold buffers: placed beside their load, the rest of the design held still
if {[llength $holds] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  set index 0
  set nets {}
  foreach entry $holds {
    lassign $entry pin master
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco list: no pin $pin"
    }
    lappend nets [[$iterm getNet] getName]
    set load [$iterm getInst]
    set box [$load getBBox]
    set x [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}]
    set y [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]
    set added [insert_buffer -load_pins [get_pins $pin] -buffer_cell [lindex [get_lib_cells $master] 0] \
      -buffer_name eco_hold$index -net_name eco_hold${index}_net -location [list $x $y]]
    if {$added eq ""} {
      error "eco list: no buffer went in ahead of $pin"
    }
    set name [get_full_name $added]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco list: buffer $name ahead of $pin is not in the database"
    }
    $inst setPlacementStatus PLACED
    lappend nets [[[$inst findITerm Y] getNet] getName]
    puts "eco list: $name ($master) ahead of $pin"
    incr index
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(FLOW_REPORTS)/eco_list_drc.rpt -bottom_routing_layer $route(bottom_layer) \
    -top_routing_layer $route(top_layer)
}

puts "eco list: [expr {[llength $swaps] + [llength $holds]}] changes"
check_placement
write_db $::env(FLOW_OUTPUT)
