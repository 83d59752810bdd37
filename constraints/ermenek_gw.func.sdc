# Top constraints, functional mode

source [file join [file dirname [info script]] ermenek_gw.common.sdc]

# Select the functional clocks and hold the scan enable low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ermenek_gw.core.sdc]

# mbist_mode rises and falls while the chip runs and enters through a synchronizer.
# Bound its wire to one core period and leave its hold unchecked.
set_max_delay -ignore_clock_latency 740.7 -from [get_ports mbist_mode]
set_false_path -hold -from [get_ports mbist_mode]
