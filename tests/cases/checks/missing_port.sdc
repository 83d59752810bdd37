# Functional constraints with a delay on a port that the top lacks

source [file join [file dirname [info script]] .. .. .. constraints ermenek_gw.func.sdc]

# Bound a port that does not exist
set_input_delay -clock core_clk 100 [get_ports hdr_parity]
