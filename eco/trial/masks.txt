# Masks that the trial redraws on the release 2.1 layout. Its readback cuts the
# D net of resp_rdata_q[4], and every touched net is rerouted whole, so each
# routing mask from V1 to M6 changes. On this layout one of its nets also
# takes M7 between two straps of the eight-strap mesh (3 polygons of M7 and 2
# of V6), so V6 and M7 change as well (make eco-ci on the release 2.1 layout);
# on release 2.0's none did.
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
V6
M7
