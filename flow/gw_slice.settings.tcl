# Slice layout settings

# Floorplan
set floorplan(utilization) 0.63
# The clock tree, hold buffers and repairs grow the cell area by this factor
# from the placed netlist to the routed slice (run r11), so the outline is
# sized for the routed slice to land at the utilization above.
set floorplan(growth) 1.115
# SRAMs stand on a 2.16 um grid, where rows (0.27 um) and the M4 tracks of their pins (0.048 um) meet.
set floorplan(macro_grid) 2.16
set floorplan(core_margin) 2.16
set floorplan(channel_min) 6.0
set floorplan(macro_halo) 2.0
# Stacked SRAMs stand at least this far apart, on the M4 pitch, so that their
# pins stay on the tracks that the first one's grid gives
set floorplan(macro_gap) 0.5
set floorplan(macro_gap_grid) 0.048
# The top stands north slices on its 8.64 um step, with a channel of at most
# 12 um between them, and its west pins need about 8 um of that channel.
set floorplan(top_step_y) 8.64
set floorplan(top_channel_min) 8.0
set floorplan(top_channel_max) 12.0
set floorplan(sid_master) fakeram_256x64
set floorplan(table_master) fakeram_256x128
set floorplan(adjacency_pattern) {*adjacency*}
set floorplan(groups_per_column) 3
# A route group instance stands four levels above its SRAM (collar, generate block, wrapper, macro).
set floorplan(group_levels) 4

# Pins
set pins(layers) {M4}
set pins(min_distance) 2
set pins(clock) core_clk
set pins(south) {hdr_valid hdr_last hdr_data* hdr_ready}
set pins(north) {rw_valid rw_data* rw_punt rw_reason* rw_strip* rw_ready}

# Taps
set taps(master) TAPCELL_ASAP7_75t_R
set taps(distance) 25

# Power grid
set grid(rail_width) 0.018
set grid(m5_width) 0.12
set grid(m5_spacing) 0.072
set grid(m5_pitch) 5.4
set grid(m6_width) 0.288
set grid(m6_spacing) 0.096
set grid(m6_pitch) 5.4
set grid(sram_m5_width) 0.12
set grid(sram_m5_pitch) 2.4

# Scan
set scan(chains) 12
set scan(max_length) 1500
set scan(flops) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan(sync_first_stage) {*.meta$*}

# Placement
set place(density) 0.70
set place(port_buffer) BUFx3_ASAP7_75t_R
set place(signal_layers) M2-M6
set place(clock_layers) M4-M6
# The setup repair aims 20 ps past zero, to leave room for the clock tree and the routes.
set place(setup_margin) 20
set place(repair_passes) 10

# Timing reports
set timing(endpoints) 2000
