# Slice budgets on core_clk, functional and MBIST modes

# Core clock
create_clock -name core_clk -period 740.7 [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Headers, from the spine's south port registers
set header_in [get_ports {hdr_valid hdr_last hdr_data*}]
set_input_delay {*}$outside -max 300 $header_in
set_input_delay {*}$outside -min 0 $header_in
set_output_delay {*}$outside -max 400 [get_ports hdr_ready]
set_output_delay {*}$outside -min 0 [get_ports hdr_ready]

# Rewrites, to the spine's north port registers, and their ready from a spine register beside the slice
set rewrite_out [get_ports {rw_valid rw_data* rw_punt rw_reason* rw_strip*}]
set_output_delay {*}$outside -max 400 $rewrite_out
set_output_delay {*}$outside -min 0 $rewrite_out
set_input_delay {*}$outside -max 300 [get_ports rw_ready]
set_input_delay {*}$outside -min 0 [get_ports rw_ready]

# Table writes and MBIST, from the last broadcast registers beside the slice
set middle_in [get_ports {tbl_valid tbl_beat* tbl_target* tbl_index* tbl_data* mbist_mode bist_sel bist_clear bist_valid bist_write bist_addr* bist_value bist_checker}]
set middle_out [get_ports {tbl_ready bist_idle bist_fail*}]
set_input_delay {*}$outside -max 220 $middle_in
set_input_delay {*}$outside -min 0 $middle_in
set_output_delay {*}$outside -max 250 $middle_out
set_output_delay {*}$outside -min 0 $middle_out

# Reset, from a spine register beside the slice
set_input_delay {*}$outside -max 200 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Each pin's budget from the spine's share on the routed top, at least the
# class's budget above (plan, section Slice port budgets)
source [file join [file dirname [info script]] gw_slice.budgets.sdc]

# Scan chain ends. With scan_en held low no flop takes its scan input, so the chain
# ends carry no data in these modes. Bound their wires to one core period, as for an
# asynchronous port, and leave hold unchecked.
set_max_delay -ignore_clock_latency 740.7 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency 740.7 -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
