# The top's ECO round on its routed database (flow/scripts/eco.tcl), read by the finish stage when
# ECO is set. These settings count from the ECO stage only; flow/lz_cluster.mk counts from the
# floorplan on.
#
# The round's first form, with setup repaired by resizing, ran once on the routed top of 65861ce
# (runs/lz_cluster_eco.rst): its resized repeaters' long nets did not route clean again (2,463
# violations), and it stayed off. The round now repairs setup and slew by threshold swaps alone,
# which move no cell and no wire, and adds delay buffers only for the hold that the swaps leave.
ECO = 1
# setup kept at SS after the swaps, above the route stage's extraction
ECO_SETUP_MARGIN = 20
# No delay buffers: with them (18 buffers, 36 nets), detailed routing of the routed top of 51499a2
# stalled at 54 violations, 52 of them M2 spacing between untouched clock nets and the rails,
# after about 100 minutes (e138cd0). The swaps alone leave hold as the route stage left it.
ECO_HOLD_BUFFERS = 1
