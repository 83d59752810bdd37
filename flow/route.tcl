# Global and detailed routing

source $::env(FLOW_SETTINGS)
source $::env(FLOW_ROUTE_SETTINGS)
source [file join [file dirname [info script]] read_corners.tcl]
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

# Route globally, leaving room on the lower layers for pin access. Timing is
# repaired after detailed routing, on extracted wires: a repair on the global
# routes added cells at the mouths of the SRAM channels, which then overflowed.
foreach {layers adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations $route(congestion_iterations) \
  -congestion_report_file $::env(FLOW_REPORTS)/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 1 -fields {slew cap fanout}

write_db $::env(FLOW_GLOBAL)

# Route in detail
detailed_route -output_drc $::env(FLOW_REPORTS)/route_drc.rpt -bottom_routing_layer $route(bottom_layer) \
  -top_routing_layer $route(top_layer) -verbose 1
write_db $::env(FLOW_OUTPUT)
