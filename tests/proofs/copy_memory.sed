# Tap memory wrapper of the mutated side, told its band and phase
s/^module hfb_rf_128x64 \($/module hfb_rf_128x64_copy #(\n    parameter int BAND = 0,\n    parameter int PHASE = 0\n) (/
s/^( *)fakeregfile_128x64 u_macro \($/\1fakeregfile_128x64_copy #(.BAND(BAND), .PHASE(PHASE)) u_macro (/
