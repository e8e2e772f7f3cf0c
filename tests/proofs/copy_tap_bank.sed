# Tap bank of the mutated side, whose memories read the design side's
s/^module hfb_tap_bank$/module hfb_tap_bank_copy/
s/^( *)hfb_rf_128x64 u_memory \($/\1hfb_rf_128x64_copy #(.BAND(b), .PHASE(p)) u_memory (/
