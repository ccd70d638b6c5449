# Masks that the change redraws. The readback cuts the D net of
# resp_rdata_q[9], which the base routes on M3 to M7, and every touched net is
# rerouted whole, so each routing mask changes.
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
