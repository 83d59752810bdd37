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

# Extract the wires with OpenROAD's extractor, which sign-off runs. The layout
# tool's own engine prices the spine's M7 wires up to 2.6 fF under it and the
# slice's nets about 8% over it (run record "Flow timing against sign-off's").
set lefs [file join [file dirname $::env(FLOW_SPEF)] extract]
file delete -force $lefs
file mkdir $lefs
write_lef $lefs/layout.lef
set ::env(EXTRACT_LEFS) [lsort -dictionary [glob $lefs/layout*.lef]]
set ::env(EXTRACT_DEF) $::env(FLOW_DEF)
set ::env(EXTRACT_SPEF) $::env(FLOW_SPEF)
exec openroad -no_init -no_splash -threads [sta::thread_count] -exit \
  [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr

# Time each corner on them. The kit has one set of extraction rules, so one
# file serves both corners.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_SPEF)
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
