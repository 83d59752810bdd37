# Top budgets on core_clk and hclk, functional and MBIST modes

# Core clock, through its clock mux
create_clock -name core_clk -period 740.7 [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# AHB-Lite clock, through its clock mux
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set bus_outside [at_mean_arrival hclk]

# Headers on the south edge
set header_in [get_ports -filter "direction == input" hdr*]
set header_out [get_ports -filter "direction == output" hdr*]
set_input_delay {*}$core_outside -max 335 $header_in
set_input_delay {*}$core_outside -min 0 $header_in
set_output_delay {*}$core_outside -max 335 $header_out
set_output_delay {*}$core_outside -min 0 $header_out

# Rewrites on the north edge
set rewrite_in [get_ports -filter "direction == input" rw*]
set rewrite_out [get_ports -filter "direction == output" rw*]
set_input_delay {*}$core_outside -max 300 $rewrite_in
set_input_delay {*}$core_outside -min 0 $rewrite_in
set_output_delay {*}$core_outside -max 300 $rewrite_out
set_output_delay {*}$core_outside -min 0 $rewrite_out

# Pass-through bus, south to north
set_input_delay {*}$core_outside -max 370 [get_ports pass_in*]
set_input_delay {*}$core_outside -min 0 [get_ports pass_in*]
set_output_delay {*}$core_outside -max 370 [get_ports pass_out*]
set_output_delay {*}$core_outside -min 0 [get_ports pass_out*]

# AHB-Lite, with its reset, on the west edge
set bus_in [get_ports -filter "direction == input" ahb_*]
set bus_out [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$bus_outside -max 1000 $bus_in
set_input_delay {*}$bus_outside -min 0 $bus_in
set_output_delay {*}$bus_outside -max 1000 $bus_out
set_output_delay {*}$bus_outside -min 0 $bus_out

# The core reset enters through a synchronizer. Bound its wire to one core period and
# leave its hold unchecked, since its release is asynchronous to every clock.
set_max_delay -ignore_clock_latency 740.7 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Staging, command and MBIST results cross between hclk and core_clk only while a
# synchronized handshake holds them still. Bound each way to one core period, which is
# shorter than the two-flop synchronizer on the handshake, and leave hold unchecked.
set_max_delay -ignore_clock_latency 740.7 -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 740.7 -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Scan chain ends on the west edge. With scan_en held low no flop takes its scan input,
# so the chain ends carry no data in these modes. Bound their wires to one core period,
# as for an asynchronous port, and leave hold unchecked.
set_max_delay -ignore_clock_latency 740.7 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency 740.7 -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
