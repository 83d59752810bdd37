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

# Read the constraints again, so that port delays follow the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair slew and timing behind the tree, then legalize
repair_design
repair_timing -setup -setup_margin $cts(setup_margin) -max_passes $route(repair_passes)
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(FLOW_OUTPUT)
