# Hold repair of a routed database on extracted wires, by the router's own
# command, for a mode whose limits the functional repair already holds: no
# repair of slew or capacitance, so no buffer lands on a functional path for
# a limit that only this mode's timing shows

repair_routed_timing -rounds $route(repair_rounds) -setup_margin $route(setup_margin) -hold_margin $route(hold_margin) \
  -skip_design \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer $route(bottom_layer) -top_routing_layer $route(top_layer)]

# Mend what the router left
puts "repair: [finish_route] router markers left"
puts "repair: [check_wiring] wiring faults"
