# Trials of edits on a routed database, by the router's own commands

# Open a trial that can be taken back with its wiring and parasitics, and an
# incremental routing session for the edits inside it
proc trial_begin {} {
  begin_trial
  follow_edits
}

# Place and route the nets that the edits changed, extract every net, and
# return the router's violation count. A selective extraction prices most
# nets roughly (2 to 5 %), which moved an untouched slice path by 8 ps, so
# every net is extracted exactly.
proc trial_route {} {
  global route
  set result [follow_edits -detailed \
    -route_args [list -bottom_routing_layer $route(bottom_layer) -top_routing_layer $route(top_layer)] \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -exact]]
  if {![dict exists $result violations]} {
    error "trial: the router returned no violation count ($result)"
  }
  return [dict get $result violations]
}

# Keep the edits of the open trial
proc trial_keep {} {
  end_trial -keep
}

# Take the edits of the open trial back, wires and parasitics too
proc trial_undo {} {
  end_trial -undo
}

# Extract the routed wires into the timer of every scene
proc extract_for_timing {} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
