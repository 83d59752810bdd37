# Slice constraints, MBIST mode

source [file join [file dirname [info script]] gw_slice.common.sdc]

# Hold the scan enable low and the MBIST enable high
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports mbist_mode]

source [file join [file dirname [info script]] gw_slice.core.sdc]
