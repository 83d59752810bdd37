# Timing as sign-off's timer reads it, by the layout tool's own command

# Time each input of a gate on its own where one signal drives several. The
# layout tool times them as switching together, which sign-off does not; on
# the AHB read mux (AO332 gates) that read 6 ps later than sign-off.
set_joint_inputs 0
