# Timing repair of a routed level

source $::env(FLOW_SETTINGS)
source $::env(FLOW_ROUTE_SETTINGS)
source [file join [file dirname [info script]] read_corners.tcl]
read_db $::env(FLOW_INPUT)

# Extract before the constraints, which pick the register that port delays
# count from by its clock arrival on the wires, as sign-off does
set spef [file rootname $::env(FLOW_OUTPUT)].input.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Ports released from the mode's case analysis, so that the nets behind them
# get slews and the repair sees them (the slice's scan enable tree)
if {[info exists ::env(FLOW_FREE_PORTS)]} {
  foreach name $::env(FLOW_FREE_PORTS) {
    set port [get_ports $name]
    if {[llength $port] == 0} {
      error "repair: no port $name to release"
    }
    unset_case_analysis $port
    puts "repair: $name released from case analysis"
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

# Repair setup, hold and limits on extracted wires, and route the changes
set_max_transition $route(max_slew) [current_design]
source $::env(FLOW_REPAIR_HOOK)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $::env(FLOW_OUTPUT)
