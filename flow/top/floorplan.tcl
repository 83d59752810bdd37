# Top floorplan

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. read_kit.tcl]
read_lef $::env(FLOW_SLICE_LEF)
read_liberty $::env(FLOW_SLICE_LIB)
read_verilog $::env(FLOW_NETLIST)
link_design ermenek_gw

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output_dir [file dirname $::env(FLOW_OUTPUT)]

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc to_dbu {value} {
  expr {int(round($value * $::dbu))}
}

proc step_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# Derive the outline from the slice. The channel is the widest that keeps the
# north slices on the 8.64 um step, and the spine takes the width that gives
# the die its aspect.
set slice_master [$db findMaster $floorplan(slice_master)]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set north_y [step_up [expr {$slice_height + $floorplan(channel_min)}] $floorplan(step_y)]
while {$north_y + $floorplan(step_y) - $slice_height <= $floorplan(channel_max) + 1e-6} {
  set north_y [expr {$north_y + $floorplan(step_y)}]
}
set channel [expr {$north_y - $slice_height}]
if {$channel > $floorplan(channel_max) + 1e-6} {
  error "floorplan: no channel of $floorplan(channel_min) to $floorplan(channel_max) um fits a slice $slice_height um high"
}
set die_height [expr {$north_y + $slice_height}]
set spine_width [expr {max($floorplan(spine_min), $die_height / $floorplan(aspect) - 2 * $slice_width)}]
set spine_width [step_up $spine_width $floorplan(step_x)]
set die_width [expr {2 * $slice_width + $spine_width}]
set aspect [expr {$die_height / $die_width}]
puts [format "floorplan: slice %.3f x %.3f um, spine %.3f um, channel %.3f um" $slice_width $slice_height $spine_width $channel]
puts [format "floorplan: die %.3f x %.3f um, aspect %.3f" $die_width $die_height $aspect]
if {abs($aspect - $floorplan(aspect)) > $floorplan(aspect_tolerance)} {
  error "floorplan: aspect $aspect is not within $floorplan(aspect_tolerance) of $floorplan(aspect)"
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $floorplan(site)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the slices with their pins toward the spine
set spine_left $slice_width
set spine_right [expr {$slice_width + $spine_width}]
set channel_bottom $slice_height
set channel_top $north_y
foreach {name where} $floorplan(slices) {
  lassign $where side row orient
  set x [expr {$side eq "west" ? 0.0 : $spine_right}]
  set y [expr {$row eq "south" ? 0.0 : $north_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [$block findInst $name] setPlacementStatus FIRM
}

# Keep the top's wires below M7 off the slices, but for the strip of pins on the spine edge
foreach {name where} $floorplan(slices) {
  set box [[$block findInst $name] getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  if {[lindex $where 0] eq "west"} {
    set x1 [expr {$x1 - [to_dbu $route(pin_strip)]}]
  } else {
    set x0 [expr {$x0 + [to_dbu $route(pin_strip)]}]
  }
  foreach layer $route(slice_layers) {
    set obstruction [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 [$box yMin] $x1 [$box yMax]]
    $obstruction setExceptPGNetsObstruction
  }
}

# Insert taps
tapcell -distance $taps(distance) -tapcell_master $taps(master) -endcap_master $taps(master) \
  -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo)

# Swap in scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# Build the power grid and the bump map
source [file join [file dirname [info script]] pdn.tcl]

# Place the pins
source [file join [file dirname [info script]] pins.tcl]

# Fence the port registers at the ends of the spine
source [file join [file dirname [info script]] regions.tcl]

write_db $::env(FLOW_OUTPUT)
puts "floorplan: wrote $::env(FLOW_OUTPUT)"
