# Masks that the trial redraws on the release 2.3 layout. Its readback cuts the
# D net of resp_rdata_q[4], and every touched net is rerouted whole, so each
# routing mask from V1 to M6 changes. On this layout none of its nets takes M7
# (make eco-ci on the release 2.3 layout); on release 2.1's and 2.2's one did,
# between two straps of the eight-strap M7 mesh, and V6 and M7 changed as well.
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
