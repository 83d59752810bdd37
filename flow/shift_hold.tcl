# Hold repair in scan shift

source $::env(FLOW_SETTINGS)
source $::env(FLOW_ROUTE_SETTINGS)
source [file join [file dirname [info script]] read_corners.tcl]
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $cts(wire_layer)
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

# Repair the hold of the chains and scan ports, which the functional modes
# leave out, then legalize
estimate_parasitics -placement
report_worst_slack -min -digits 1
# The level's delay cells serve the hold repair alone
if {[info exists cts(hold_cells)]} {
  unset_dont_use $cts(hold_cells)
}
repair_timing -hold -hold_margin $cts(shift_hold_margin)
if {[info exists cts(hold_cells)]} {
  set_dont_use $cts(hold_cells)
}
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -min -digits 1
write_db $::env(FLOW_OUTPUT)
