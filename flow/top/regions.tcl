# Port register regions

# Members of a region by instance name
proc region_members {patterns} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict set members $inst 1
        break
      }
    }
  }
  return $members
}

# Inverters and buffers between an edge's ports and their registers, which
# synthesis leaves at the top under names of its own
proc port_cells {edge members} {
  set block [ord::get_db_block]
  set top [[$block getDieArea] yMax]
  set found {}
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {($edge eq "south" && [$box yMin] > 0) || ($edge eq "north" && [$box yMax] < $top)} {
      continue
    }
    set net [$bterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $members $inst] || [dict exists $found $inst]} {
          continue
        }
        set signals [lmap term [$inst getITerms] {expr {[$term isInputSignal] || [$term isOutputSignal] ? $term : [continue]}}]
        if {[llength $signals] != 2 || [[$inst getMaster] isBlock]} {
          continue
        }
        dict set found $inst 1
        foreach term $signals {
          if {$term ne $iterm} {
            set next [$term getNet]
          }
        }
      }
      set net $next
    }
  }
  return $found
}

# Size each region for its members' area at the region density, and fence it
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set region_left [expr {$spine_left + $floorplan(macro_halo)}]
set region_right [expr {$spine_right - $floorplan(macro_halo)}]
set region_width [expr {$region_right - $region_left}]
set die_top_um [microns $die_top]
set middle_y [expr {($channel_bottom + $channel_top) / 2}]

foreach {name edge} {south_ports south north_ports north pass_middle middle} {
  set members [region_members $regions($edge)]
  if {![dict size $members]} {
    error "regions: no instance matches $regions($edge)"
  }
  set named [dict size $members]
  if {$edge ne "middle"} {
    set members [dict merge $members [port_cells $edge $members]]
  }
  set area 0.0
  foreach inst [dict keys $members] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set depth [expr {max($regions(depth_min), $area / $region_width / $regions(density))}]
  set depth [expr {ceil($depth / $row_height) * $row_height}]
  switch $edge {
    south {set y0 0.0; set y1 $depth}
    north {set y0 [expr {$die_top_um - $depth}]; set y1 $die_top_um}
    middle {set y0 [expr {$middle_y - $depth / 2}]; set y1 [expr {$middle_y + $depth / 2}]}
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [to_dbu $region_left] [to_dbu $y0] [to_dbu $region_right] [to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict keys $members] {
    $group addInst $inst
  }
  puts [format "regions: %s holds %d cells by name and %d at its ports, %.0f um2 in %.1f x %.1f um from y %.1f" \
    $name $named [expr {[dict size $members] - $named}] $area $region_width $depth $y0]
}
