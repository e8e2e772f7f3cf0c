# Bad input for the reset_shadow part of the late_reload run, on rtl/hfb_tap_bank.sv: the
# mutant that sets reload_waiting in reset, so that every core reset reloads the shadow taps
# from state 0 unasked.
/if \(rst\) begin/,/end else begin/s/reload_waiting <= 1'b0;/reload_waiting <= 1'b1;/
