# Slice abstract and timing view

source [file join [file dirname [info script]] .. read_kit.tcl]
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1

# Read the constraints without their driving cells. A timing model counts the
# clock port's driving cell into every arc, which would hide hold at the top.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(FLOW_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

# Write the view of this session's one corner, and the abstract once
set corner $::env(FLOW_CORNER)
write_timing_model -library_name gw_slice_$corner -cell_name gw_slice $::env(FLOW_LIB)
puts "slice views: wrote the $corner timing view $::env(FLOW_LIB)"
if {[info exists ::env(FLOW_LEF)] && $::env(FLOW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_LEF)
  puts "slice views: wrote the abstract $::env(FLOW_LEF)"
}
