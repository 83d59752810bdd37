# Fill, extraction and the final views of a routed level

source $::env(FLOW_SETTINGS)
source $::env(FLOW_ROUTE_SETTINGS)
source [file join [file dirname [info script]] read_corners.tcl]
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Fill the rows and connect the new cells to the grid
filler_placement $finish(fill_cells)
global_connect
check_placement

write_db $::env(FLOW_OUTPUT)
write_def $::env(FLOW_DEF)

# Extract the wires as sign-off does
source [file join [file dirname [info script]] parasitics.tcl]
extract_as_signoff $::env(FLOW_DEF) $::env(FLOW_SPEF)

# Time each corner on them. The kit has one set of extraction rules, so one
# file serves both corners.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_SPEF)
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
