# Slice floorplan

source $::env(FLOW_SETTINGS)
source [file join [file dirname [info script]] read_kit.tcl]
read_verilog $::env(FLOW_NETLIST)
link_design gw_slice

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Count cells by unit
set units [dict create]
foreach inst [$block getInsts] {
  set parts [split [string map {\\ {}} [$inst getName]] .]
  set unit [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(top)"}]
  if {[llength $parts] > 2} {
    append unit . [lindex $parts 1]
  }
  dict incr units $unit
}
set report [open $::env(FLOW_REPORTS)/cells_by_unit.txt w]
puts $report [format "%-50s %8s" unit cells]
foreach unit [lsort -dictionary [dict keys $units]] {
  puts $report [format "%-50s %8d" $unit [dict get $units $unit]]
}
puts $report [format "%-50s %8d" total [llength [$block getInsts]]]
close $report

# Measure the synthesized area, with the flops as their scan twins
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set sids {}
set tables {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    switch [$master getName] \
      $floorplan(sid_master) { lappend sids [$inst getName] } \
      $floorplan(table_master) { lappend tables [$inst getName] }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  foreach {plain twin} $scan(flops) {
    if {[string match ${plain}_* [$master getName]]} {
      set scan_master [[ord::get_db] findMaster [string map [list $plain $twin] [$master getName]]]
      set scan_growth [expr {$scan_growth + ([$scan_master getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
}

# Count a buffer at every port but the clock, as placement adds them
set port_buffer [[ord::get_db] findMaster $place(port_buffer)]
set port_growth [expr {([llength [$block getBTerms]] - 1) * [microns [$port_buffer getWidth]] * [microns [$port_buffer getHeight]]}]
set placed_area [expr {$cell_area + $scan_growth + $port_growth}]
puts [format "Cells %.1f um2, with scan flops and port buffers %.1f um2, SRAMs %.1f um2" $cell_area $placed_area $macro_area]

# Sort the SRAMs into SID ways, adjacency halves and route groups
set sids [lsort -dictionary $sids]
set adjacency [lsort -dictionary [lsearch -all -inline -glob $tables $floorplan(adjacency_pattern)]]
set groups [lsort -dictionary [lsearch -all -inline -not -glob $tables $floorplan(adjacency_pattern)]]
if {[llength $sids] != 2 || [llength $adjacency] != 2 || [llength $groups] < 1} {
  error "expected 2 SID ways, 2 adjacency halves and route groups, found [llength $sids], [llength $adjacency] and [llength $groups]"
}
puts "SID ways: $sids"
puts "Adjacency halves: $adjacency"
puts "Route groups: $groups"

# Measure the logic that stays beside each route group
set group_area [dict create]
foreach name $groups {
  dict set group_area $name 0.0
  set prefix([join [lrange [split $name .] 0 end-$floorplan(group_levels)] .]) $name
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set parts [split [$inst getName] .]
  for {set depth 1} {$depth < [llength $parts]} {incr depth} {
    set head [join [lrange $parts 0 [expr {$depth - 1}]] .]
    if {[info exists prefix($head)]} {
      dict set group_area $prefix($head) [expr {[dict get $group_area $prefix($head)] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      break
    }
  }
}

# Make the core as tall as column B, in whole rows
set site [[[ord::get_db] findMaster $taps(master)] getSite]
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set margin $floorplan(core_margin)
proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Stack SRAMs upwards from 0, each on the macro grid and clear of the one
# below it, since the router can't reach a pin right beside the next macro's
# obstruction. Returns the offset of each SRAM and the stack's height.
proc stack_offsets {names} {
  global floorplan
  set offsets {}
  set y 0.0
  foreach name $names {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    lappend offsets $y
    set top [expr {$y + [microns [$master getHeight]]}]
    set y [snap [expr {$top + $floorplan(macro_gap)}] $floorplan(macro_gap_grid)]
  }
  return [list $offsets $top]
}
set stack_height [lindex [stack_offsets [concat $sids $adjacency]] 1]
set rows [expr {int(ceil($stack_height / $row_height))}]

# The top stands the north slices on its step, with a channel between the two
# slices of a side that must hold the west pins. Add rows where that channel
# would come out wider than the floorplan allows.
set die_height [expr {$rows * $row_height + 2 * $margin}]
set top_y [snap [expr {$die_height + $floorplan(top_channel_min)}] $floorplan(top_step_y)]
if {$top_y - $die_height > $floorplan(top_channel_max)} {
  set rows [expr {int(ceil(($top_y - $floorplan(top_channel_max) - 2 * $margin) / $row_height - 1e-9))}]
}
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]

# Group the route SRAMs into columns of three
set table_master [[ord::get_db] findMaster $floorplan(table_master)]
set macro_width [microns [$table_master getWidth]]
set columns {}
for {set first 0} {$first < [llength $groups]} {incr first $floorplan(groups_per_column)} {
  lappend columns [lrange $groups $first [expr {$first + $floorplan(groups_per_column) - 1}]]
}

# Size each channel for the route groups that face it
puts "Route group logic: [lmap {name area} $group_area {format %.0f $area}] um2"
set util [expr {$floorplan(utilization) / $floorplan(growth)}]
set halo $floorplan(macro_halo)
set channels {}
for {set index 0} {$index < [llength $columns]} {incr index 2} {
  set facing [concat {*}[lrange $columns $index [expr {$index + 1}]]]
  set area 0.0
  foreach name $facing {
    set area [expr {$area + [dict get $group_area $name]}]
  }
  set stack [expr {$floorplan(groups_per_column) * [microns [$table_master getHeight]]}]
  set width [expr {max($floorplan(channel_min), $area * $placed_area / $cell_area / $util / $stack + 2 * $halo)}]
  lappend channels [snap $width $site_width]
}

# Size the core for the target utilization, and give the rest to the strip
set core_area [expr {$placed_area / $util + $macro_area}]
set fixed_width [expr {(1 + [llength $columns]) * $macro_width + [tcl::mathop::+ {*}$channels]}]
set strip [snap [expr {$core_area / $core_height - $fixed_width}] $site_width]
if {$strip < 4 * $halo} {
  error "the strip comes out at $strip um"
}

# Place the columns from west to east
set x [expr {$margin + $strip}]
set placements {}
proc stack {names x orientation} {
  global margin core_height placements floorplan
  lassign [stack_offsets $names] offsets height
  set grid $floorplan(macro_grid)
  set y [expr {floor(($margin + ($core_height - $height) / 2) / $grid) * $grid}]
  foreach name $names offset $offsets {
    lappend placements $name $x [expr {$y + $offset}] $orientation
  }
}
stack [concat $sids $adjacency] $x R0
set x [expr {$x + $macro_width}]
for {set index 0} {$index < [llength $columns]} {incr index} {
  if {$index % 2 == 0} {
    stack [lindex $columns $index] $x MY
    set x [expr {$margin + [snap [expr {$x + $macro_width + [lindex $channels [expr {$index / 2}]] - $margin}] $site_width]}]
  } else {
    stack [lindex $columns $index] $x R0
    set x [expr {$x + $macro_width}]
  }
}
set core_width [snap [expr {$x - $margin}] $site_width]
set die_width [expr {$core_width + 2 * $margin}]
puts [format "Strip %.2f um, channels %s um, core %.2f x %.2f um, die %.2f x %.2f um" $strip $channels $core_width $core_height $die_width $die_height]

# Make the die, rows and tracks
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site [$site getName]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the SRAM columns
foreach {name x y orientation} $placements {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Put every pin on the west edge, headers south, rewrites north, the rest and the clock in the middle
set third [expr {$die_height / 3}]
set south {}
set north {}
set middle {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq $pins(clock)} {
    continue
  }
  set side middle
  foreach pattern $pins(south) {
    if {[string match $pattern $name]} {
      set side south
    }
  }
  foreach pattern $pins(north) {
    if {[string match $pattern $name]} {
      set side north
    }
  }
  lappend $side $name
}
set_io_pin_constraint -pin_names $south -region left:0-[format %.3f $third]
set_io_pin_constraint -pin_names $middle -region left:[format %.3f $third]-[format %.3f [expr {2 * $third}]]
set_io_pin_constraint -pin_names $north -region left:[format %.3f [expr {2 * $third}]]-[format %.3f $die_height]
place_pin -pin_name $pins(clock) -layer [lindex $pins(layers) 0] -location [list 0 [expr {$die_height / 2}]] -force_to_die_boundary
place_pins -hor_layers $pins(layers) -ver_layers M5 -min_distance $pins(min_distance) -min_distance_in_tracks

# Cut the rows around the SRAMs and place the taps
tapcell -distance $taps(distance) -tapcell_master $taps(master) -endcap_master $taps(master) \
  -halo_width_x $halo -halo_width_y $halo

source [file join [file dirname [info script]] slice_grid.tcl]

# Swap every flop for its scan twin, which has two more pins, and join its enable
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  foreach {plain twin} $scan(flops) {
    if {![string match ${plain}_* $master_name]} {
      continue
    }
    set name [$inst getName]
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster [string map [list $plain $twin] $master_name]] ${name}_scan]
    foreach pin {D CLK QN} {
      [$flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $flop rename $name
    incr swapped
  }
}
puts "Scan flops: $swapped"

write_db $::env(FLOW_OUTPUT)
