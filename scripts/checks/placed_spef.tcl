# Parasitics of a placed level

source [file join [file dirname [info script]] .. .. flow read_kit.tcl]
if {[info exists ::env(FLOW_SLICE_LIB)]} {
  read_liberty $::env(FLOW_SLICE_LIB)
}
read_db $::env(FLOW_INPUT)

# Estimate the wires from the placement
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
puts "Estimating the parasitics of [[ord::get_db_block] getName]"
estimate_parasitics -placement -spef_file $::env(FLOW_SPEF)
puts "Wrote $::env(FLOW_SPEF)"
