# Slice placement

source $::env(FLOW_SETTINGS)
source [file join [file dirname [info script]] read_kit.tcl]
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
# Price the wires from the extraction rules, as extraction will
source $::env(FLOW_ESTIMATE_HOOK)
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)

# Buffer the ports
buffer_ports -buffer_cell $place(port_buffer)

# Place once to find where the flops lie, then stitch the chains
global_placement -density $place(density)
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] keep_port_buffers.tcl]

# Place again, driven by timing, with the chains in
global_placement -timing_driven -incremental -density $place(density)
# The timing-driven placement leaves the estimate on the kit's values: set the rules again
source $::env(FLOW_ESTIMATE_HOOK)
estimate_parasitics -placement
repair_design

# Repair setup on the placement, then legalize what the repair moved
source $::env(FLOW_ESTIMATE_HOOK)
estimate_parasitics -placement
repair_timing -setup -setup_margin $place(setup_margin) -max_passes $place(repair_passes)
detailed_placement
check_placement

write_db $::env(FLOW_OUTPUT)
write_def $::env(FLOW_DEF)
