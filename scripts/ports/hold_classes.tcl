# Hold buffers of one stage by their worst hold path

source $::env(FLOW_SETTINGS)
source $::env(FLOW_ROUTE_SETTINGS)
source [file join [file dirname [info script]] .. .. flow read_corners.tcl]
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# List the hold buffers of the earlier stage, which are left out
set earlier [dict create]
if {[info exists ::env(HOLD_EARLIER)] && $::env(HOLD_EARLIER) ne ""} {
  set channel [open $::env(HOLD_EARLIER)]
  foreach name [split [read $channel] \n] {
    if {$name ne ""} {
      dict set earlier $name 1
    }
  }
  close $channel
}

# Write this stage's hold buffers, for the next stage to leave out
set names [open $::env(HOLD_OUT).names w]
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    puts $names [$inst getName]
  }
}
close $names

# Time the mode on extracted wires or on the placement estimate
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $cts(wire_layer)
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
} else {
  estimate_parasitics -placement
}

# Name the side of a path end: port, slice, or a register clocked early
# (on the tree's own leaf net) or late (behind a clock plan buffer)
proc clock_side {pin} {
  global block
  if {[get_property $pin is_port]} {
    return port
  }
  set name [get_full_name $pin]
  set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
  if {$inst eq "NULL"} {
    return port
  }
  if {[[$inst getMaster] isBlock]} {
    return slice
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
      return [expr {[string match port_skew_net* [$net getName]] ? "late" : "early"}]
    }
  }
  return none
}

# Trace the worst hold path through each buffer
puts "hold classes: tracing"
set output [open $::env(HOLD_OUT) w]
set traced 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name] || [dict exists $earlier $name]} {
    continue
  }
  set path_end [find_timing_paths -through [get_pins $name/Y] -path_delay min]
  if {$path_end eq ""} {
    puts $output "$name none"
    continue
  }
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  puts $output [format "%s %.2f %s %s %s %s" $name [get_property $path_end slack] \
    [get_full_name $start] [clock_side $start] [get_full_name $end] [clock_side $end]]
  incr traced
}
close $output
puts "hold classes: $traced hold buffers traced into $::env(HOLD_OUT)"
