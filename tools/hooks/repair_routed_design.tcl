# Repair of slew and capacitance alone on a routed database, on extracted
# wires, by the router's own command: no hold repair, and setup repair only
# where the mode's timing misses, which the shift mode's long period does not

# Extract every net exactly. The selective extraction prices most nets
# roughly, and the slice's repair then took hold at FF to be 8 ps where the
# exact extraction and sign-off found it near 0 ps.
repair_routed_timing -rounds $route(repair_rounds) -setup_margin 0 -skip_hold \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -exact] \
  -route_args [list -bottom_routing_layer $route(bottom_layer) -top_routing_layer $route(top_layer)]

# Mend what the router left
puts "repair: [finish_route] router markers left"
puts "repair: [check_wiring] wiring faults"
