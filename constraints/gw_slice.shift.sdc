# Slice constraints, scan shift mode

source [file join [file dirname [info script]] gw_slice.common.sdc]

# Scan clock, which reaches the slice on its core_clk port
create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Hold the scan enable high and the MBIST enable low
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

# Every port takes the scan budget
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
