# Masks that the trial redraws on the release 2.0 layout. Its readback cuts the
# D net of resp_rdata_q[4], and every touched net is rerouted whole, so each
# routing mask from V1 to M6 changes. With eight M7 straps a net in each 12 um,
# none of its nets takes M7, so V6 and M7 stay (run ci-6).
V1
M2
V2
M3
V3
M4
V4
M5
V5
M6
