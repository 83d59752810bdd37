# Clock tree and its repair

source $::env(FLOW_SETTINGS)
source $::env(FLOW_ROUTE_SETTINGS)
source [file join [file dirname [info script]] read_corners.tcl]
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $cts(wire_layer)
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

# Build the tree
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) -max_skew $cts(max_skew) \
  -sink_clustering_size $cts(cluster_size) -sink_clustering_max_diameter $cts(cluster_diameter)

# Delay the scan clock into the bus domain's muxes. In shift both domains run
# on the scan clock, and the bus tree is far shorter than the core tree, so
# every path between the domains would miss hold by that difference.
if {[info exists cts(scan_delay_stages)]} {
  set block [ord::get_db_block]
  set loads {}
  foreach inst [$block getInsts] {
    if {[string match $cts(scan_delay_pattern) [$inst getName]]} {
      lappend loads [$inst findITerm $cts(scan_delay_pin)]
    }
  }
  set source [[lindex $loads 0] getNet]
  set master [[ord::get_db] findMaster $cts(scan_delay_cell)]
  lassign [[lindex $loads 0] getAvgXY] found x y
  set net $source
  for {set stage 0} {$stage < $cts(scan_delay_stages)} {incr stage} {
    set buffer [odb::dbInst_create $block $master scan_delay_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block scan_delay_net_$stage]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setDoNotTouch 1
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  puts "clock tree: [llength $loads] bus clock mux pins behind $cts(scan_delay_stages) delay buffers"
  global_connect
  detailed_placement
}

# Clock the input port registers ahead of the others, where the level asks for it
if {[info exists cts(port_skew_cell)]} {
  source [file join [file dirname [info script]] port_skew.tcl]
}

# Read the constraints again, so that port delays follow the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Order the scan chains along the tree, where the level asks for it
if {[info exists cts(scan_order)]} {
  source [file join [file dirname [info script]] scan_order.tcl]
  estimate_parasitics -placement
}
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair slew and timing behind the tree, then legalize
set_max_transition $route(max_slew) [current_design]
repair_design
repair_timing -setup -setup_margin $cts(setup_margin) -max_passes $route(repair_passes)
# The level's delay cells serve the hold repair alone
if {[info exists cts(hold_cells)]} {
  unset_dont_use $cts(hold_cells)
}
repair_timing -hold -hold_margin $cts(hold_margin)
if {[info exists cts(hold_cells)]} {
  set_dont_use $cts(hold_cells)
}
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(FLOW_OUTPUT)
