# Slice clock tree and routing settings

# Clock tree
set cts(wire_layer) M5
set cts(root_buffer) BUFx16f_ASAP7_75t_SL
set cts(buffers) {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# Port registers must stay within 30 ps of the mean arrival, so the tree is held to 25 ps.
set cts(max_skew) 25
set cts(cluster_size) 24
set cts(cluster_diameter) 40
set cts(setup_margin) 15
# Hold buffers at the tree are kept few, since they crowd the strips beside the
# SRAMs; the repair on routed wires adds the rest.
set cts(hold_margin) 3
# Shift hold has no repair after routing, so it keeps a margin for the wires
set cts(shift_hold_margin) 15

# Routing
set route(repair_passes) 10
set route(signal_layers) M2-M6
set route(clock_layers) M4-M6
# Signals route from M2 up, as in the kit's stock blocks. With M1 open to the
# router, the deck found two V0 cuts whose M1 was wider than the cut
# (V0.M1.AUX.3), which stock blocks never show.
set route(bottom_layer) M2
set route(top_layer) M6
# The strips beside the SRAM columns are the crowded places, so the global
# router keeps only a small reserve for pin access
set route(adjustments) {M2 0.35 M3 0.2 M4-M6 0.15}
set route(congestion_iterations) 50
set route(setup_margin) 10
# Flat timing reads the slice's own paths up to 3.4 ps worse than the slice's
# sign-off (runs s4 and t8b): the ECO moves cells of paths under 8 ps to a faster flavour
set route(eco_setup_margin) 8
# Flat timing reads hold inside the slice a few ps worse than the slice alone.
set route(hold_margin) 8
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
# Sign-off read 490 ps on a long net that the repair on routed wires took to
# be within the library's 320 ps, so the repairs aim lower
set route(max_slew) 250
# Timing ECO: endpoints under the hold margin get a buffer ahead of them.
# Setup is left to the repairs, since the flow reads the output ports' setup
# up to 26 ps below sign-off's (run record "Flow timing against sign-off's").
# The scan enable repair and the slew ECO follow the repairs, and left 31
# endpoints under the margin on t16, one of them a scan hop that sign-off
# read at -0.4 ps.
set route(eco_checks) {hold}
set route(eco_rounds) 4
set route(eco_hold_cell) BUFx2_ASAP7_75t_R
set route(eco_shield_cell) BUFx4_ASAP7_75t_L
set route(eco_shield_slack) 30
set route(eco_output_ports) {}

# Finish, with fill of each threshold voltage, since rows keep their implant
set finish(fill_cells) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
