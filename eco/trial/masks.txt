# Masks that the trial redraws. Its readback cuts the D net of
# resp_rdata_q[4] and its new nets run on every routing layer, and every
# touched net is rerouted whole, so each routing mask changes (run eco-trial-3).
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
