# Top clock tree and routing settings

# Clock tree
set cts(wire_layer) M5
set cts(root_buffer) BUFx16f_ASAP7_75t_SL
set cts(buffers) {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# Port registers must stay within 30 ps of the mean arrival, so the tree is held to 25 ps.
set cts(max_skew) 25
set cts(cluster_size) 24
set cts(cluster_diameter) 40
set cts(setup_margin) 15
# In shift the bus domain's tree (about 130 ps) meets the core tree (about
# 450 ps at SS, 310 at FF); nine buffers take up most of the difference.
set cts(scan_delay_pattern) *bus_clock_mux?u_mux
set cts(scan_delay_pin) B1
set cts(scan_delay_cell) BUFx4_ASAP7_75t_R
set cts(scan_delay_stages) 9
# With PORT_SKEW=1, the input port registers sit ahead of the others by one
# buffer's delay (about 34 ps at SS), within sign-off's window of 37 ps
# around the mean; run record "Input port registers clocked ahead of the mean"
if {[info exists ::env(FLOW_PORT_SKEW)] && $::env(FLOW_PORT_SKEW) eq "1"} {
  set cts(port_skew_cell) BUFx4_ASAP7_75t_SL
  set cts(port_skew_inputs) {hdr* rw* pass_*}
  set cts(port_skew_macros) {gw_slice}
  # One buffer drove up to 24 pins at 61 ps of slew at TT, against sign-off's 60
  set cts(port_skew_max_pins) 12
}
# The chains are wired again after the tree, leaf net by leaf net, since a hop
# between two leaf nets needs hold buffers at FF (flow/scan_order.tcl)
set cts(scan_order) 1
# The hold repairs behind the tree and in shift leave to the repairs on
# routed wires what those wires add. With 4 and 8 ps in place of 8 and 15,
# t15 carried 2,520 fewer hold buffers into routing than t13, and flat timing
# passed every mode after a listed ECO of eight registers (run record "Scan
# chains along the clock tree and hold buffers at their cause").
set cts(hold_margin) 4
set cts(shift_hold_margin) 8
# The kit's delay cells give two to three times a buffer's delay in the
# same area (HB4xp67 42 ps at FF into 1.4 fF, BUFx4 19 ps into 2.9 fF), so
# the hold repairs behind the tree and in shift may use them
set cts(hold_cells) {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing, below the grid's M8 and M9
set route(repair_passes) 10
# Signals route from M2 up, as in the kit's stock blocks. With M1 open to the
# router, the deck found two V0 cuts whose M1 was wider than the cut
# (V0.M1.AUX.3), which stock blocks never show.
set route(bottom_layer) M2
set route(top_layer) M7
set route(adjustments) {M2 0.5 M3 0.3 M4-M7 0.2}
set route(congestion_iterations) 50
set route(setup_margin) 10
# Flat timing counts the chip's input budgets from the mean over every
# register, the slices' too, about 11 ps after the spine's own (runs t7 and
# t9), so the repairs on routed wires keep 12 ps of hold
set route(hold_margin) 12
set route(repair_rounds) 3
# Hold buffer recovery. A miss with no removed buffer on its path, up to
# this much, was moved by the rerouted nets beside it and stands; 0.7 ps was
# seen on a slice path.
set route(recover_tolerance) 1
# The choice aims at the hold margin itself, since the trials put back what
# the joined nets' routes take
set route(recover_guard) 0
set route(recover_rounds) 6
# Beyond the tolerance, such a miss puts back the removed buffers within this
# many um of its registers; on one top a rerouted clock wire cost 47 scan
# inputs up to 4.3 ps
set route(recover_reach) 20
# Each pass chooses again on the routed wires of the last, until one finds
# fewer buffers than this
set route(recover_passes) 4
set route(recover_least) 20
# Timing ECO: cells on paths under the setup margin move to faster flavours,
# endpoints under the hold margin get a buffer ahead of them
set route(eco_rounds) 4
set route(eco_hold_cell) BUFx2_ASAP7_75t_R
set route(eco_shield_cell) BUFx4_ASAP7_75t_L
# A load goes behind that buffer only with this much setup slack above the margin
set route(eco_shield_slack) 30
# Flat timing counts the output budgets from the mean over every register,
# the slices' too, which sat 25 ps earlier than the top's own on t13c
# (rw0_data[150]: +13.2 ps at the top, -12.0 ps flat), so the ECO keeps the
# data outputs at this much setup
set route(eco_output_ports) {rw* pass_out* hdr*_ready}
set route(eco_output_margin) 35
# The ECO times on OpenROAD's extraction, as sign-off does. On t17 the
# layout tool's extraction gave the slice pin rw_data[693] of u_slice0 less
# of its 30 fF wire, so the ECO read +10.2 ps where sign-off read -1.4 ps
set route(eco_extraction) signoff
# Sign-off read 490 ps on a long net that the repair on routed wires took to
# be within the library's 320 ps, so the repairs aim lower
set route(max_slew) 250

# Finish, with fill of each threshold voltage, since rows keep their implant
set finish(fill_cells) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
