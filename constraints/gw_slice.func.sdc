# Slice constraints, functional mode

source [file join [file dirname [info script]] gw_slice.common.sdc]

# Hold the scan enable low
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] gw_slice.core.sdc]
