# Top pins

set die_top [[$block getDieArea] yMax]

# Spans along an edge that the grid's straps on a layer take up, widened by a pitch
proc strap_spans {layer_name edge} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set keep [$layer getPitch]
  set reach [expr {2 * $keep}]
  set top [[$block getDieArea] yMax]
  set spans {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        switch $edge {
          south {set near [expr {[$box yMin] < $reach}]}
          north {set near [expr {[$box yMax] > $top - $reach}]}
          west {set near [expr {[$box xMin] < $reach}]}
        }
        if {!$near} {
          continue
        }
        if {$edge eq "west"} {
          lappend spans [list [expr {[$box yMin] - $keep}] [expr {[$box yMax] + $keep}]]
        } else {
          lappend spans [list [expr {[$box xMin] - $keep}] [expr {[$box xMax] + $keep}]]
        }
      }
    }
  }
  return $spans
}

# Free pin places on the tracks of some layers between lo and hi (database units)
proc pin_slots {layers edge lo hi step} {
  set block [ord::get_db_block]
  set slots {}
  foreach layer_name $layers {
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
    set tracks [expr {$edge eq "west" ? [$grid getGridY] : [$grid getGridX]}]
    set spans [strap_spans $layer_name $edge]
    set index 0
    foreach track $tracks {
      if {$track < $lo || $track > $hi} {
        continue
      }
      if {[incr index] % $step} {
        continue
      }
      set free 1
      foreach span $spans {
        if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend slots [list $track $layer_name]
      }
    }
  }
  return [lsort -integer -index 0 $slots]
}

# Spread count pins evenly over the slots
proc spread {slots count} {
  set total [llength $slots]
  if {$count > $total} {
    error "pins: $count pins need more than the $total places on the edge"
  }
  set picked {}
  for {set i 0} {$i < $count} {incr i} {
    lappend picked [lindex $slots [expr {int(($i + 0.5) * $total / $count)}]]
  }
  return $picked
}

# Ports of a bus group
proc group_ports {group} {
  set block [ord::get_db_block]
  set ports {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${group}(_|\\\[|\$)" $name]} {
      lappend ports $name
    }
  }
  return $ports
}

# Height of the slice pin that a header or rewrite port meets
proc slice_pin_y {port} {
  set block [ord::get_db_block]
  if {![regexp {^(hdr|rw)([0-9]+)_(.*)$} $port -> kind pipe rest]} {
    return {}
  }
  set iterm [[$block findInst u_slice$pipe] findITerm ${kind}_$rest]
  set box [$iterm getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

# Bit of a bus port
proc bit_index {port} {
  if {[regexp {\[([0-9]+)\]$} $port -> bit]} {
    return $bit
  }
  return 0
}

# Order one edge's groups from west to east and place them on M3, M5 and M7.
# A pass-through band of the same span on both edges keeps each bit straight.
set lo [to_dbu [expr {$spine_left + $pins(margin)}]]
set hi [to_dbu [expr {$spine_right - $pins(margin)}]]
set south_count [llength [concat {*}[lmap group $pins(south) {group_ports $group}]]]
set north_count [llength [concat {*}[lmap group $pins(north) {group_ports $group}]]]
set pass_count [llength [group_ports pass_in]]
set band [expr {($hi - $lo) * double($pass_count) / max($south_count, $north_count)}]
set middle [expr {($lo + $hi) / 2}]
set band_lo [expr {int($middle - $band / 2)}]
set band_hi [expr {int($middle + $band / 2)}]
set placed 0

foreach edge {south north} {
  set groups $pins($edge)
  set y [expr {$edge eq "south" ? 0.0 : [microns $die_top]}]
  set part(west) {}
  set part(band) {}
  set part(east) {}
  set side west
  foreach group $groups {
    set ports [group_ports $group]
    if {[string match pass_* $group]} {
      set side east
      set keyed [lmap port $ports {list [bit_index $port] $port}]
      lappend part(band) {*}[lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
      continue
    }

    # A pin whose slice pin lies nearer this edge goes nearer its slice
    set keyed {}
    foreach port $ports {
      set pin_y [slice_pin_y $port]
      set key [expr {$edge eq "south" ? $pin_y : $die_top - $pin_y}]
      lappend keyed [list $key $port]
    }
    set order [expr {$side eq "west" ? "-increasing" : "-decreasing"}]
    lappend part($side) {*}[lmap pair [lsort -real $order -index 0 $keyed] {lindex $pair 1}]
  }

  set spans [list west [list $lo $band_lo] band [list $band_lo $band_hi] east [list $band_hi $hi]]
  set free 0
  foreach side {west band east} {
    lassign [dict get $spans $side] from to
    set slots [pin_slots $pins(edge_layers) $edge $from $to $pins(track_step)]
    incr free [llength $slots]
    foreach port $part($side) slot [spread $slots [llength $part($side)]] {
      lassign $slot x layer
      place_pin -pin_name $port -layer $layer -location [list [microns $x] $y] -force_to_die_boundary
      incr placed
    }
  }
  puts "pins: [llength $part(west)] + [llength $part(band)] + [llength $part(east)] on the $edge edge, in $free places"
}

# West pins enter at the channel between the west slices, ordered by the slice pins they meet
set west {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set match 0
  foreach pattern $pins(west) {
    if {[string match $pattern $name]} {
      set match 1
    }
  }
  if {!$match} {
    continue
  }
  set ys {}
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
      }
    }
  }
  set key [expr {[llength $ys] ? [tcl::mathop::+ {*}$ys] / [llength $ys] : ($channel_bottom + $channel_top) / 2 * $dbu}]
  lappend west [list $key $name]
}
set west_lo [to_dbu [expr {$channel_bottom + $pins(margin) / 2}]]
set west_hi [to_dbu [expr {$channel_top - $pins(margin) / 2}]]
set west [lmap pair [lsort -real -index 0 [lsort -index 1 $west]] {lindex $pair 1}]
set slots [pin_slots $pins(west_layers) west $west_lo $west_hi 1]
foreach port $west slot [spread $slots [llength $west]] {
  lassign $slot y layer
  place_pin -pin_name $port -layer $layer -location [list 0.0 [microns $y]] -force_to_die_boundary
  incr placed
}
puts "pins: [llength $west] on the west edge, in [llength $slots] places"

# Leave no port behind
set unplaced [lmap bterm [$block getBTerms] {
  expr {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] ni {POWER GROUND} ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
  error "pins: no edge for [llength $unplaced] ports, such as [lrange $unplaced 0 4]"
}
puts "pins: placed $placed"
