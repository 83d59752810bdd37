# Top placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. read_kit.tcl]
read_liberty $::env(FLOW_SLICE_LIB)
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

# Note the cells that the floorplan fenced into the port regions
set block [ord::get_db_block]
set fenced [dict create]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    dict set fenced [$inst getName] 1
  }
}

# Buffer the ports
buffer_ports -buffer_cell $place(port_buffer)

# Give every net from a slice output without a timing arc (a bit that the
# slice ties) a buffer at the pin. The view gives such a pin no drive, so no
# repair times its net, and a long one reached 520.9 ps of slew (run t8b).
set tied 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins [$inst getName]/*] {
    if {[get_property $pin direction] ne "output" || [llength [get_timing_edges -to $pin]] > 0} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} {
      continue
    }
    insert_buffer -net $net -buffer_cell $place(port_buffer) -buffer_name tied_buffer
    incr tied
  }
}
puts "place: buffered $tied nets from tied slice outputs"

# Place once to find where the flops lie, then stitch the chains
global_placement -density $place(density)
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] .. keep_port_buffers.tcl]

# Place again, driven by timing, with the chains in
global_placement -timing_driven -incremental -density $place(density)
estimate_parasitics -placement
repair_design

# Repair setup on the placement
repair_timing -setup -setup_margin $place(setup_margin) -max_passes $place(repair_passes)

# Take the buffers that the repairs added out of the port regions. They join the group
# of the cell that they buffer, and the legalizer would then pull a repeater of a long
# wire to a slice back into its region, up to 140 um off its place.
set released 0
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    if {![dict exists $fenced [$inst getName]]} {
      $group removeInst $inst
      incr released
    }
  }
}
puts "place: released $released repair cells from the port regions"
detailed_placement
check_placement

write_db $::env(FLOW_OUTPUT)
write_def $::env(FLOW_DEF)
puts "place: wrote $::env(FLOW_OUTPUT) and $::env(FLOW_DEF)"
