# Clock the input port registers ahead of the others

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $cts(port_skew_cell)]
if {$master eq "NULL"} {
  error "port skew: no cell $cts(port_skew_cell)"
}

# Input port registers: those with a data input in the fan-out of a data input port
set inputs {}
foreach pattern $cts(port_skew_inputs) {
  foreach port [get_ports -quiet $pattern] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    }
  }
}
if {$inputs eq {}} {
  error "port skew: no input port matches $cts(port_skew_inputs)"
}
source $::env(FLOW_FANOUT_HOOK)
set early [dict create]
foreach inst [flow_fanout_registers $inputs] {
  dict set early $inst 1
}
if {[dict size $early] == 0} {
  error "port skew: the input ports reach no register"
}

# Register clock pins by their net
set moved 0
set kept 0
set loads_of [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "port skew: no instance $inst_name"
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[dict exists $early $inst_name]} {
    incr kept
    continue
  }
  dict lappend loads_of [$net getName] $iterm
}
# Move the slices' clock pins with the others. Paths from the spine's input
# port registers into slice pins then lose hold by the whole buffer delay,
# which the hold repair behind the tree has to make up.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $cts(port_skew_macros)} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        dict lappend loads_of [$net getName] $iterm
      }
    }
  }
}

# Split a leaf net's pins that move into groups of at most max_pins, halving
# each group across its wider side, so that no delay buffer drives a slow edge
proc port_skew_groups {iterms max_pins} {
  if {[llength $iterms] <= $max_pins} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [port_skew_groups [lrange $sorted 0 [expr {$half - 1}]] $max_pins] \
    [port_skew_groups [lrange $sorted $half end] $max_pins]]
}

# One delay buffer for each group of the pins that move on a leaf net, at their centre
set count 0
set groups {}
dict for {net_name iterms} $loads_of {
  foreach group [port_skew_groups $iterms $cts(port_skew_max_pins)] {
    lappend groups [list $net_name $group]
  }
}
foreach entry $groups {
  lassign $entry net_name iterms
  set net [$block findNet $net_name]
  set xs 0
  set ys 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr xs $x
    incr ys $y
  }
  set n [llength $iterms]
  set buffer [odb::dbInst_create $block $master port_skew_$count]
  $buffer setLocation [expr {$xs / $n}] [expr {$ys / $n}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block port_skew_net_$count]
  $out setSigType CLOCK
  [$buffer findITerm Y] connect $out
  $buffer setDoNotTouch 1
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $out
  }
  incr moved $n
  incr count
}
puts "port skew: [dict size $early] input port registers stay ahead ($kept clock pins); $moved clock pins of [dict size $loads_of] nets moved behind $count $cts(port_skew_cell), at most $cts(port_skew_max_pins) each"
global_connect
detailed_placement
